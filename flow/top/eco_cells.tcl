# rpm_top: cells that the routed ECO may swap between threshold voltages

# The next faster flavour of each footprint (RVT to LVT, LVT to SLVT)
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

# The cells that drive a path's data: every output pin on it, the launching
# register's included, but no clock tree cell, clock gate or macro
proc path_drivers {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[regexp {^(clkbuf|delaybuf|clkload|clone_clk)} $name] || [string match ICG* $master]
            || [get_property $cell is_macro]} {
            continue
        }
        lappend cells $name
    }
    return $cells
}

proc faster_master {master} {
    set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
    if {$suffix eq "" || ![dict exists $::faster $suffix]} {
        return ""
    }
    set target [string map [list $suffix [dict get $::faster $suffix]] $master]
    if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

# The next slower flavour (SLVT to LVT, LVT to RVT)
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_master {master} {
    set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
    if {$suffix eq "" || ![dict exists $::slower $suffix]} {
        return ""
    }
    set target [string map [list $suffix [dict get $::slower $suffix]] $master]
    if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

# Does the path start at an output of a slice? The slice's timing model
# reads hold on those paths better than flat timing does (run 041: 9.2 ps
# by the model, -1.7 ps flat, on u_slice1's outputs at FF).
proc from_slice {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -quiet -of_objects $pin]
            return [expr {$cell ne "" && [get_property $cell ref_name] eq "rpm_slice"}]
        }
    }
    return 0
}

# The database's instance of a timer's name: the database keeps the
# brackets of bus bits escaped, the timer does not
proc db_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# The order in which a hold check takes proposed swaps back, highest
# first: a hold cell, whose delay counts most at every corner, then any
# other cell already of the low threshold voltage, then a regular one
proc swap_rank {name} {
    set master [get_property [get_cells $name] ref_name]
    if {[string match HB* $master]} {
        return 2
    }
    if {[string match *_ASAP7_75t_R $master]} {
        return 0
    }
    return 1
}
