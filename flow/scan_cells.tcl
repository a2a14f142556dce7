# ASAP7 scan twin of a flop master, or "" for one without (asynchronous reset, latch).
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

# Instance paths of the modules of one kind in the synthesis listing.
proc module_paths {kinds} {
    set paths {}
    set listing [open $::env(INSTANCES_FILE)]
    while {[gets $listing line] >= 0} {
        lassign $line module path
        if {$module in $kinds} {
            lappend paths $path
        }
    }
    close $listing
    return $paths
}

proc inside_any {name paths} {
    foreach path $paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# The clock switch's synchronizers and the clock divider's flop stay plain.
proc scan_candidates {block} {
    set excluded [module_paths $::env(CLOCK_MODULES)]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} {
            continue
        }
        if {[inside_any [$inst getName] $excluded]} {
            continue
        }
        lappend flops $inst
    }
    return $flops
}
