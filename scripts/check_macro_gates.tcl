# Clock gate, enable and test enable of each macro clock pin, run by openroad -exit from the project root
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/whistler_lss_power/final.odb"}]
set check_synth [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "build/whistler_lss_power/synth.v"}]
set gate_names {clk u_gate rclk u_read_gate wclk u_write_gate}
set enable_pins {clk ce_in rclk ren_in wclk wen_in}

proc stop {message} {
    puts "check_macro_gates: FAIL, $message"
    exit 1
}

# Cell classes
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_macro_clock {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc count_of {number word} {
    return "$number $word[expr {$number == 1 ? "" : "s"}]"
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net tracing
proc driver {net} {
    if {$net eq "NULL"} {
        return unconnected
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return [list constant $net]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return [list port $bterm]
        }
    }
    return [list undriven $net]
}
proc through_buffers {net} {
    while {1} {
        set source [driver $net]
        if {[lindex $source 0] ne "cell" || ![is_buffer [[lindex $source 1] getInst]]} {
            return $source
        }
        set net [input_net [[lindex $source 1] getInst]]
    }
}

# An inverter pair keeps the polarity, so both inverters are passed. An odd inverter is the root.
proc trace_root {net} {
    set source [through_buffers $net]
    while {[lindex $source 0] eq "cell" && [is_inverter [[lindex $source 1] getInst]]} {
        set before [through_buffers [input_net [[lindex $source 1] getInst]]]
        if {[lindex $before 0] ne "cell" || ![is_inverter [[lindex $before 1] getInst]]} {
            break
        }
        set source [through_buffers [input_net [[lindex $before 1] getInst]]]
    }
    return $source
}
proc describe {source} {
    lassign $source kind object
    switch $kind {
        cell {
            return "[pin_name $object] ([[[$object getInst] getMaster] getName])"
        }
        port {
            return "port [$object getName]"
        }
        constant {
            return "constant net [$object getName]"
        }
        undriven {
            return "undriven net [$object getName]"
        }
        default {
            return unconnected
        }
    }
}
proc is_tie {source} {
    lassign $source kind object
    return [expr {$kind eq "cell" && [regexp {^TIE(HI|LO)} [[[$object getInst] getMaster] getName]]}]
}

# A net on the gated path may feed only macro clock pins, directly or through buffers. A stage
# clock gate in front of a macro also clocks registers and must not pass for the macro's own gate.
proc macro_clock_only {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_macro_clock $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            return 0
        }
        set next [output_net $inst]
        if {$next eq "NULL" || ![macro_clock_only $next]} {
            return 0
        }
    }
    return 1
}

# Gates of the patched design, from its synthesis
if {![file exists $check_synth]} {
    stop "$check_synth is missing"
}
set channel [open $check_synth]
set synth_text [read $channel]
close $channel

# Database
if {![file exists $check_db]} {
    stop "$check_db is missing"
}
if {[catch {read_db $check_db} message]} {
    stop "$check_db cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$check_db has no block"
}

# Macro clock pins
set clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[is_macro_clock $iterm]} {
            lappend clock_pins $iterm
        }
    }
}
if {![llength $clock_pins]} {
    stop "no macro with a clock pin in $check_db"
}
set clock_pins [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $clock_pins]

set failures 0
set gates {}
foreach pin $clock_pins {
    set macro [[$pin getInst] getName]
    set pin_label [[$pin getMTerm] getName]
    set reasons {}

    # Gate in front of the pin
    # A pin whose wrapper has no gate in the patched design must stay on its unit's clock.
    set wrapper [join [lrange [split $macro .] 0 end-1] .]
    set design_gate ""
    if {[dict exists $gate_names $pin_label]} {
        set design_gate $wrapper.[dict get $gate_names $pin_label].u_icg
    }
    set gated_in_design [expr {$design_gate ne "" && [string first "\\$design_gate " $synth_text] >= 0}]
    set gate ""
    set gate_reasons {}
    set net [$pin getNet]
    set buffers 0
    while {1} {
        set source [driver $net]
        if {$source eq "unconnected"} {
            lappend gate_reasons "no gate, clock pin unconnected"
            break
        }
        if {![macro_clock_only $net]} {
            lappend gate_reasons "no gate, net [$net getName] from [describe $source] also clocks other cells"
            break
        }
        lassign $source kind object
        if {$kind ne "cell"} {
            lappend gate_reasons "no gate, clock pin on [describe $source]"
            break
        }
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$object getMTerm] getName] eq "GCLK"} {
            set gate $inst
            break
        }
        if {![is_buffer $inst]} {
            lappend gate_reasons "no gate, clock from [describe $source]"
            break
        }
        incr buffers
        set net [input_net $inst]
    }

    if {$gated_in_design} {
        set reasons [concat $reasons $gate_reasons]
    } elseif {$gate ne ""} {
        lappend reasons "gate [$gate getName] in front of a pin that the patched design leaves ungated"
    } elseif {[$pin getNet] eq "NULL"} {
        lappend reasons "clock pin unconnected"
    }

    # Macro enable
    if {[dict exists $enable_pins $pin_label]} {
        set enable_label [dict get $enable_pins $pin_label]
        set enable_pin [[$pin getInst] findITerm $enable_label]
        set enable_root [trace_root [expr {$enable_pin eq "NULL" ? "NULL" : [$enable_pin getNet]}]]
        set enable_text [describe $enable_root]
        if {$enable_root eq "unconnected"} {
            lappend reasons "$enable_label unconnected"
        } elseif {[lindex $enable_root 0] ni {cell port}} {
            lappend reasons "$enable_label on $enable_text"
        }
    } else {
        set enable_label "enable"
        set enable_root unconnected
        set enable_text "unknown"
        lappend reasons "no enable pin known for $pin_label"
    }

    # Gate ENA, SE and CLK
    set gate_name none
    set ena_text "ENA -"
    set se_text "SE -"
    set clk_text "CLK -"
    if {$gate ne ""} {
        set gate_name "[$gate getName] ([[$gate getMaster] getName])"
        dict lappend gates [$gate getName] "$macro/$pin_label"

        set ena_net [[$gate findITerm ENA] getNet]
        set ena_root [trace_root $ena_net]
        if {$ena_net eq "NULL"} {
            set ena_text "ENA unconnected"
            lappend reasons "enable unconnected"
        } else {
            set ena_text "ENA [$ena_net getName] from [describe $ena_root]"
            if {[is_tie $ena_root]} {
                lappend reasons "enable tied to [describe $ena_root]"
            } elseif {[lindex $ena_root 0] ni {cell port}} {
                lappend reasons "enable on [describe $ena_root]"
            } elseif {[describe $ena_root] ne $enable_text} {
                lappend reasons "enable root differs from the $enable_label root"
            }
        }

        set se_net [[$gate findITerm SE] getNet]
        set se_root [trace_root $se_net]
        if {$se_net eq "NULL"} {
            set se_text "SE unconnected"
            lappend reasons "test enable unconnected"
        } elseif {[lindex $se_root 0] eq "port" && [[lindex $se_root 1] getName] eq "scan_en"} {
            set se_text "SE [$se_net getName] reaches scan_en"
        } else {
            set se_text "SE [$se_net getName] from [describe $se_root]"
            lappend reasons "test enable not from scan_en"
        }

        set clk_source [driver [[$gate findITerm CLK] getNet]]
        if {$clk_source eq "unconnected"} {
            set clk_text "CLK unconnected"
            lappend reasons "gate clock unconnected"
        } else {
            set clk_text "CLK from [describe $clk_source]"
            if {[lindex $clk_source 0] ni {cell port}} {
                lappend reasons "gate clock on [describe $clk_source]"
            }
        }
    }

    set ok [expr {![llength $reasons]}]
    if {!$ok} {
        incr failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $macro $pin_label: gate $gate_name, $ena_text,\
        $enable_label from $enable_text, $se_text, $clk_text;\
        [expr {!$ok ? [join $reasons {; }] : $gate ne "" ? "gated, [count_of $buffers buffer] from gate to pin" : "ungated as in the patched design"}]"
}

# Gates
puts "[count_of [dict size $gates] "macro clock gate"] found"
dict for {name driven} $gates {
    puts "  $name drives [count_of [llength $driven] pin]: [join $driven {, }]"
}

# Verdict
if {$failures} {
    stop "$failures of [llength $clock_pins] macro clock pins failed in $check_db"
}
set gated_pins [llength [concat {*}[dict values $gates]]]
puts "check_macro_gates: PASS, $gated_pins of [llength $clock_pins] macro clock pins behind [count_of [dict size $gates] gate] in $check_db"
