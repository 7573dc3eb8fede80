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

# The master of the next flavour that flavours (a dict of suffixes) names,
# or "" where there is none
proc next_flavour {master flavours} {
    set suffix [regexp -inline {_ASAP7_75t_[A-Z]+$} $master]
    if {$suffix eq "" || ![dict exists $flavours $suffix]} {
        return ""
    }
    set target [string map [list $suffix [dict get $flavours $suffix]] $master]
    if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

proc faster_master {master} {
    return [next_flavour $master $::faster]
}

# The next slower flavour (SLVT to LVT, LVT to RVT)
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_master {master} {
    return [next_flavour $master $::slower]
}

# A flavour's speed: 0 for SLVT, 1 for LVT, 2 for RVT
proc vt_rank {master} {
    switch -glob -- $master {
        *_ASAP7_75t_SL { return 0 }
        *_ASAP7_75t_L { return 1 }
        *_ASAP7_75t_R { return 2 }
    }
    error "no threshold voltage flavour in $master"
}

# Does the path start at an output of a slice? The slice's timing model
# reads hold on those paths better than flat timing does (run 041: 9.2 ps
# by the model, -1.7 ps flat, on u_slice1's outputs at FF). The path's
# pins begin with its clock tree, so the first output pin is a clock
# buffer's: look for a slice's output pin anywhere on it.
proc from_slice {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $cell ref_name] eq "rpm_slice"} {
            return 1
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

# Port skew as sign-off reads it: each flop's clock arrival is the middle
# of its early and late arrival (the derates' two sides), and the mean is
# that of every flop of the clock. Run 041's sign-off put the up-staging's
# output registers 60.2 ps before that mean at SS, where the late
# arrival alone read 41.6 ps. Returns a dict: mean, then each port
# register of the clock with its arrival less the mean.
proc port_register_skew {clock} {
    if {![info exists ::port_register_cells]} {
        set inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_full_name $port] ni {scan_en test_mode}} {
                lappend inputs $port
            }
        }
        set ::port_register_cells {}
        foreach cell [get_cells -quiet [concat \
            [get_fanout -flat -only_cells -endpoints_only -from $inputs] \
            [get_fanin -flat -only_cells -startpoints_only -to [all_outputs]]]] {
            dict set ::port_register_cells [get_full_name $cell] 1
        }
    }
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        if {![string match *DF* [get_property $cell ref_name]]} {
            continue
        }
        dict set arrivals [get_full_name $cell] \
            [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set result [dict create]
    if {![dict size $arrivals]} {
        return [dict create mean 0 registers $result]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {name arrival} $arrivals {
        if {[dict exists $::port_register_cells $name]} {
            dict set result $name [expr {$arrival - $mean}]
        }
    }
    return [dict create mean $mean registers $result]
}

# The clock buffer nearest a register's clock pin that the flavours (a
# dict of suffixes) can swap, or "" where the tree has none above it
proc clock_buffer_above {name flavours} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/CLK]]
    while {$net ne ""} {
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} {
            return ""
        }
        if {[next_flavour [get_property $driver ref_name] $flavours] ne ""} {
            return [get_full_name $driver]
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    return ""
}
