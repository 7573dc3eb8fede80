# Put the SDC's on-chip-variation derates into a timing model's setup and
# hold arcs.
#
# write_timing_model leaves set_timing_derate out: each setup and hold
# constraint that it writes equals the one that this session times with
# the derates set to 1. The top then checks those arcs without the slice's
# derates, since a check arc is not derated, and read hold on p0_rx_data[0]
# 11.2 ps and setup on p0_rx_valid 26.0 ps better than the slice itself at
# FF (run 020's layout). For each arc this proc times the pin's worst path
# to the arc's clock twice, with the SDC's derates and without them, checks
# that the underated figure is the model's own (except on a path under
# set_max_delay, which counts from its delay), and adds the difference.
#
# text is the model's Liberty text, and the session's constraints must be
# the model's. The model's arcs hold no clock uncertainty, which the top
# adds, so the proc times without it. The session is left without clock
# uncertainty and without any derate, the SRAMs' own included. Returns the
# new text.

proc model_derate_arcs {text} {
    # The clock of each clock port
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] [get_name $clock]
        }
    }

    # Every setup and hold arc of the model, with the spans of its values. An
    # arc of an asynchronous clear (recovery and removal) has a rise
    # constraint only.
    set arc_pattern {timing\(\) \{\n\s+related_pin : "([^"]+)";\n\s+timing_type : (setup|hold)_rising;\n}
    set arcs {}
    set start 0
    set total 0
    while {[regexp -start $start -indices -- $arc_pattern $text span related side]} {
        incr total
        set pin_at [string last {pin("} $text [lindex $span 0]]
        if {$pin_at < 0 || ![regexp -start $pin_at -- {\Apin\("([^"]+)"\)} $text -> pin]} {
            error "model_derate_arcs: no pin above the arc at offset [lindex $span 0]"
        }
        set related [string range $text {*}$related]
        if {![dict exists $clock_of $related]} {
            error "model_derate_arcs: related pin $related of $pin is no clock port"
        }
        set spans [dict create]
        set at [expr {[lindex $span 1] + 1}]
        foreach edge {rise fall} {
            if {[regexp -start $at -indices -- "\\A\\s+${edge}_constraint\\(scalar\\) \\{\\n\\s+values\\(\"(\[-0-9.\]+)\"\\);\\n\\s+\\}\\n" \
                    $text block value]} {
                dict set spans $edge $value
                set at [expr {[lindex $block 1] + 1}]
            }
        }
        if {![dict size $spans]} {
            error "model_derate_arcs: $side arc of $pin to $related has no scalar constraint"
        }
        lappend arcs [list $pin [dict get $clock_of $related] [string range $text {*}$side] $spans]
        set start $at
    }
    set listed [regexp -all -- {timing_type : (setup|hold)_rising;} $text]
    if {$total == 0 || $total != $listed} {
        error "model_derate_arcs: read $total setup and hold arcs of $listed in the model"
    }

    # The worst path from a pin's edge to a clock: for hold the constraint
    # is the pin's arrival less the slack, for setup the clock's period less
    # both.
    proc arc_figure {pin clock side edge} {
        set flag [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
        set delay [expr {$side eq "hold" ? "min" : "max"}]
        set ends [find_timing_paths -path_delay $delay $flag [get_ports $pin] \
            -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            return ""
        }
        set path_end [lindex $ends 0]
        # A path under set_max_delay counts from the delay, not the period
        set ::model_derate_exception [$path_end is_path_delay]
        set slack [get_property $path_end slack]
        set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
        if {$side eq "hold"} {
            return [expr {$arrival - $slack}]
        }
        return [expr {[get_property [get_clocks $clock] period] - $arrival - $slack}]
    }

    set_clock_uncertainty 0 [all_clocks]
    set derated {}
    foreach arc $arcs {
        lassign $arc pin clock side spans
        foreach edge [dict keys $spans] {
            lappend derated [arc_figure $pin $clock $side $edge]
        }
    }

    # Time again without any derate, as write_timing_model does
    unset_timing_derate

    set edits {}
    set exceptions 0
    set index 0
    set worst 0.0
    foreach arc $arcs {
        lassign $arc pin clock side spans
        foreach edge [dict keys $spans] {
            set span [dict get $spans $edge]
            set model [string range $text {*}$span]
            set with [lindex $derated $index]
            set without [arc_figure $pin $clock $side $edge]
            incr index
            if {$with eq "" && $without eq ""} {
                # No path of this edge: the model's figure is its default
                continue
            }
            if {$with eq "" || $without eq ""} {
                error "model_derate_arcs: $side of $pin $edge to $clock has a path in one timing only"
            }
            if {$::model_derate_exception} {
                incr exceptions
            } elseif {abs($without - $model) > 0.5} {
                error [format "model_derate_arcs: %s of %s %s to %s is %.3f in the model and %.3f timed without derates" \
                    $side $pin $edge $clock $model $without]
            }
            set shift [expr {$with - $without}]
            set worst [expr {max($worst, $shift)}]
            lappend edits [list $span [format "%.5f" [expr {$model + $shift}]]]
        }
    }

    # Replace from the end, so that earlier spans stay valid
    foreach edit [lsort -decreasing -integer -index {0 0} $edits] {
        lassign $edit span value
        set text [string replace $text {*}$span $value]
    }
    puts [format "model derates: %d setup and hold arcs, %d figures moved, at most %.1f ps; %d under set_max_delay moved by the difference alone" \
        $total [llength $edits] $worst $exceptions]
    return $text
}
