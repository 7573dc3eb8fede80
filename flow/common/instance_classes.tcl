# Placed instances by class

# Name the class of one instance
proc instance_class {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        return [expr {$cell eq "rpm_slice" ? "slices" : "SRAMs"}]
    }
    if {[string match TAPCELL* $cell]} {
        return taps
    }
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spares
    }
    if {[string match hold* $name]} {
        return "hold buffers"
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|clone_clk|clkdelay|sram_clkbuf|clknet)} $name] || [string match ICG* $cell]} {
        return "clock tree"
    }
    if {[$master isSequential]} {
        return flops
    }
    return logic
}

# Count a database's instances by class
proc report_instance_classes {label} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach class {logic flops "clock tree" "hold buffers" spares SRAMs slices taps fill} {
        dict set counts $class 0
    }
    foreach inst [$block getInsts] {
        dict incr counts [instance_class $inst]
    }
    set placed 0
    puts "instances of $label by class"
    dict for {class count} $counts {
        puts [format "  %-13s %7d" $class $count]
        if {$class ni {taps fill}} {
            incr placed $count
        }
    }
    puts [format "  %-13s %7d" "placed" $placed]
}

if {[info exists ::env(CLASSES_DB)]} {
    read_db $::env(CLASSES_DB)
    report_instance_classes [file tail $::env(CLASSES_DB)]
}
