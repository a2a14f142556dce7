// Simulation model of the 256x128 SRAM macro with registered read data.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // FAULT OPTION
  // In the testbench's BIST run (+test=bist), two tag macros carry an idempotent coupling fault whose aggressor lies above its
  // victim, so only a descending March element finds it. Bank 1 has <rise; set 1> and bank 3 <fall; clear 0>.
  // Aggressor and victim are reserved tag bits (31 of each way), which traffic only ever writes as zero.
  reg        fault_on = 1'b0;
  reg        fault_rise = 1'b0;
  reg [7:0]  aggressor_addr = 8'd0;
  reg [6:0]  aggressor_bit = 7'd0;
  reg [7:0]  victim_addr = 8'd0;
  reg [6:0]  victim_bit = 7'd0;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    string test_name;
    path = $sformatf("%m");
    if ($value$plusargs("test=%s", test_name) && test_name == "bist") begin
      if (path_has(path, "g_bank[1].u_bank.u_tag.")) begin
        fault_on = 1'b1;
        fault_rise = 1'b1;
        aggressor_addr = 8'hC3;
        aggressor_bit = 7'd31;
        victim_addr = 8'h3C;
        victim_bit = 7'd63;
      end
      if (path_has(path, "g_bank[3].u_bank.u_tag.")) begin
        fault_on = 1'b1;
        fault_rise = 1'b0;
        aggressor_addr = 8'hA5;
        aggressor_bit = 7'd95;
        victim_addr = 8'h5A;
        victim_bit = 7'd127;
      end
      if (fault_on)
        $display("macro fault: %s, aggressor 0x%02h bit %0d, victim 0x%02h bit %0d", fault_rise ? "rise sets" :
                 "fall clears", aggressor_addr, aggressor_bit, victim_addr, victim_bit);
    end
  end

  // Every access registers the old word, so a write also shows the word it replaces.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && addr_in == aggressor_addr && addr_in != victim_addr &&
            mem[addr_in][aggressor_bit] === ~fault_rise && wd_in[aggressor_bit] === fault_rise) begin
          mem[victim_addr][victim_bit] <= fault_rise;
        end
      end
    end
  end

endmodule
