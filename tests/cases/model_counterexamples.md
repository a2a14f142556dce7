# Directed cases from the protocol models

Each case below is a counterexample that the protocol models found on a broken variant of the protocol or of
the pipeline (the FAULT switches of the two models). The delivered design must pass every case. Each case
gives the stimulus and what must be seen at the ports, and names the sweep that covers the timing window.

Notation:

- A, B, V, W, X, Y and Z are lines of one set of one bank: equal `L[21:4]` (so equal set index and bank hash)
  and different `L[25:22]`. The request address is `L << 6`.
- "c1 R V" is a read of V by cluster 1, "A" an acquire and "L" a release. P0 and P1 are the request ports.
- Cycle 0 is the cycle in which the first flit of the case is valid at its port. Other cycles count from
  there. Ack delays count from the cycle in which the invalidation or forward is valid at the forward port.
- "Full set" means four ways filled by reads in the order given, so the first line read is in way 0 and is
  the first S victim.
- Every case ends with a check that the TST is empty (the `STATUS` register, or `core_idle`), that
  `ERR_REQ` and `ERR_ACK` are zero, and that the reference model saw at most one owner a line throughout.

## Message model

### MC1: acquire of a victim line before the victim's acks

Found with the message model, FAULT 1 (a request to a victim line does not wait for the eviction acks). It
needs two victim slots in use at once.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c2 R V | V in way 0, S {c2} |
| 2 | P0 | c1 R W, c1 R Y, c1 R B | ways 1 to 3 in S {c1}, set full |
| 3 | P0 | c1 R X | evicts V (way 0), invalidation of V to c2; c2 withholds its ack |
| 4 | P1 | c0 A V, k cycles after step 3 | |
| 5 | ack | c2 acks V, d cycles after the invalidation | |

Expected: no grant to c0 before c2's ack is taken. After it, c0 gets an exclusive grant for V, and W
(lowest S way) is evicted with an invalidation to c1. Sweep k from 0 to 12 and d from 1 to 12.

### MC2: shared grant overtaken by its invalidation (R7)

Found with the message model, FAULT 2 (the cluster caches a shared grant that an invalidation met).

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c1 R A | A in I, grant shared to c1; the grant channel gets no credit for 20 cycles |
| 2 | P1 | c0 A A, 1 cycle later | |
| 3 | mesh | the bench delivers the invalidation of A to c1 before c1's shared grant | |
| 4 | ack | c1 acks at once | |

Expected at the ports: the invalidation to c1 is valid at the forward port no earlier than the cycle in which
c1's shared grant is valid at the grant port (the read's entry retires only after its grant has left). The
cluster model must then use the grant once and not cache A; c0 gets the exclusive grant after the ack.

### MC3: queue of three waiters released in turn (R3)

Found with the message model, FAULT 3 (the handoff completion ignores the next pointer), where the second
waiter was lost and its node leaked.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c0 A A | grant exclusive to c0 |
| 2 | P0 | c1 A A, c2 A A, c3 A A | queued, no grant |
| 3 | P0 | c0 L A | forward to c0 naming c1 with c1's request ID; c0 acks the handoff |
| 4 | P0 | c1 L A, then c2 L A, each after the previous handoff ack | forwards naming c2, then c3 |
| 5 | P0 | c3 L A | grant released |

Expected: each forward names the next waiter in enqueue order with its own request ID, and the last release
gets a released grant. Repeat the whole case 300 times on one line: a leaked node per round would exhaust the
256 nodes of the bank and show as a retry grant.

### MC4: acquire of a shared line granted before its acks

Found with the message model, FAULT 4.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c1 R A, c2 R A | A in S {c1, c2} |
| 2 | P1 | c0 A A | one invalidation to {c1, c2} |
| 3 | ack | c1 acks after d1 cycles, c2 after d2 cycles | |

Expected: c0's exclusive grant is valid at the port only after both acks have been taken. Sweep d1 and d2
from 1 to 10, both orders.

### MC5: requests overtaking the handoff ack

Found with the message model, FAULT 5 (a line with a handoff outstanding stops matching at the forward).
The releaser's own next acquire reached the bank while the owner field still named it and got an error
grant.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c0 A A, then c1 A A | c0 owner, c1 queued |
| 2 | P0 | c0 L A | forward to c0 naming c1 |
| 3 | P1 | c0 A A, j cycles after the forward | sent before c0's handoff ack |
| 4 | ack | c0's handoff ack, h cycles after the forward, h > j | |

Expected: no error grant; c0 is queued behind c1 (no grant), c1 becomes owner at the handoff ack, and a later
c1 L A gives a forward to c1 naming c0. Variant: instead of step 3, c1 (which has the line from c0) sends
c1 L A before c0's handoff ack is taken; it must get a released grant after the ack, not an error grant.
Sweep j from 0 to 6 and h from j + 1 to j + 10.

### MC6: line installed by an eviction and evicted at once

Reached by the message model (not a fault): a line installed by an eviction is in stable S while its entry
still counts the victim's acks, so a later miss can evict it before its own shared grant has left.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | full set of V, W, Y, B, all S {c2} | |
| 2 | P0 | c1 R X | evicts V, X in way 0; the grant channel gets no credit for 20 cycles |
| 3 | P0 | c3 R Z, 2 cycles later | Z evicts X (now the lowest S way), invalidation of X to c1 |

Expected: the invalidation of X to c1 may leave before c1's shared grant for X. c1 acks it, uses the grant
once and does not cache X. No error is counted.

## Pipeline model

### MC7: read evicting V racing an acquire of V on the other port

Found with the pipeline model, FAULT 1 (no victim table compare in the bank). This is the race in which the
acquire passes the TST before the evicting entry holds V as its second match address.

| cycle | port | request | note |
|---|---|---|---|
| before | P0 | full set, V in way 0 S {c2}, W in way 1 S {c1}, Y and B in S | |
| 0 | P0 | c1 R X | |
| 0 | P1 | c0 A V | same cycle, so P0's head is the older; same bank, so P1's head is accepted alone in cycle 2 |
| 4 | | X's bank cycle 4 evicts V | V written into the victim table at the end of cycle 4 |
| 5 | | the acquire's bank cycle 3 compares the victim table | bounce, the acquire waits on X's entry |
| later | ack | c2 acks V after d cycles | |

Expected: no exclusive grant to c0 until c2's ack has been taken and X's entry has released its victim slot.
Then c0 gets the exclusive grant (evicting W, invalidation to c1). Sweep: P1 request in cycles 0 to 8 (before
the secondary match is possible, in the cycle it becomes possible, and after), d from 1 to 12, and the forward
channel without credits for 0 to 10 cycles so that the ack count arrives late.

### MC8: read entry retired before its grant left

Found with the pipeline model, FAULT 2. The grant-left report names the entry by index, so an entry retired
earlier would be reported against a free or reused entry.

| cycle | port | request | note |
|---|---|---|---|
| 0 | P0 | c1 R A | |
| 0 | P1 | c0 R A | same cycle and bank, accepted in cycle 2, waits on c1's entry |
| 0 to 20 | | no grant credit | c1's grant stays in the grant queue |
| 21 | | grant credits return | |

Expected: c0's request is replayed only after c1's grant has been valid at the grant port, and c0's grant
follows. Variant: replace c0's read by an acquire; its invalidation to c1 must not be valid at the forward port
before c1's shared grant is valid at the grant port.

### MC9: last victim ack in the cycle of a victim table compare

Found with the pipeline model, FAULT 3 (victim release in one stage: slot freed and entry flag cleared
together). The bounce then named an entry that had already retired.

| cycle | port | request | note |
|---|---|---|---|
| before | | V in way 0 S {c0}, W in way 1 S {c1}, ways 2 and 3 in S | |
| 0 | P1 | c2 R V | V S {c0, c2} |
| 3 | P1 | c0 R X | X's bank cycle 4 is cycle 7: evicts V, invalidation to {c0, c2} valid at the forward port in cycle 9 |
| 6 | P0 | c2 A V | matches c2's read entry in the cycle it retires, wakes and replays; its victim table compare is in cycle 12 |
| 12 | ack | the second (last) ack of V is taken from the ack buffer in cycle 12 | the first ack one or more cycles earlier |

Expected: the acquire is bounced onto X's entry and gets its exclusive grant after X's entry has retired; no
ack is dropped and `ERR_ACK` stays zero. Sweep the last ack over cycles 9 to 15, so that it falls before, in and
after the cycle of the compare, and the acquire's arrival over cycles 4 to 8.

### MC10: waiter node reused between a release and its handoff ack

Found with the pipeline model, FAULT 4 (the handoff completion reads the freed head node instead of the
entry). The release frees its head node in bank cycle 4, so another operation can take and write it before the
handoff ack.

| step | port | request | note |
|---|---|---|---|
| 1 | P0 | c1 A A, then c0 A A | c1 owner of A, c0 queued |
| 2 | P0 | c1 L A | forward to c1 naming c0; the head node of A is freed |
| 3 | P1 | c2 A B | B takes E with the freed node as its sentinel |
| 4 | P0 | c1 A B | queued on B, written into that node |
| 5 | ack | c1's handoff ack for A, only after step 4 | |

Expected: after the handoff ack, c0 owns A (a later c0 L A gets a released grant) and B's queue still names
c1 (c2 L B gives a forward to c2 naming c1). No error grant.

### MC11: arrival order over both ports

Found with the pipeline model, FAULT 5 (port 0's head always taken first, whatever the arrival order). A
later port 0 request overtook an older port 1 request to the same line.

| cycle | port | request | note |
|---|---|---|---|
| 0 | P0 | c1 A B | |
| 0 | P1 | c0 A A | same cycle as c1's, so younger; same bank, so it waits for cycle 2 |
| 1 | P0 | c2 R A | arrives after c0's acquire |

Expected: c0's acquire is applied first (exclusive grant to c0) and c2 gets a busy grant naming c0. With the
fault, c2 got a shared grant and c0's acquire then invalidated it. Variant: c2 R A on P0 in cycle 0 and c0 A A
on P1 in cycle 0 (same cycle): port 0 first, so c2 gets a shared grant and c0's acquire sends it an
invalidation. Sweep the P0 request over cycles 0 to 3, and repeat with the P1 request in a different bank
(then both heads may be accepted in one cycle and no order between them is required).

### MC12: victim release lost

Found with the pipeline model, FAULT 6 (the last victim ack starts no release): the evicting entry never
retires and the TST never drains (the deadlock check fired). Any MC1 or MC7 run covers it if it ends with the
TST empty check; in addition, start BIST after the case and expect `STATUS[2]` within the BIST time.
