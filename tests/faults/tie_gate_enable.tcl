# Deliberate test fault: the enable of the fakeram_256x64 clock gate tied high, written over CHECK_DB
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/whistler_lss_power/final.odb"}]

read_db $check_db
set db [ord::get_db]
set block [ord::get_db_block]

# Gate in front of the clk pin
set gate NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && $gate eq "NULL"} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "NULL"} break
        set driver [$source getInst]
        set name [[$driver getMaster] getName]
        if {[string match ICG* $name]} {
            set gate $driver
        } elseif {[string match BUF* $name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
}
if {$gate eq "NULL"} {
    puts "tie_gate_enable: no clock gate in front of the fakeram_256x64 clk pin in $check_db"
    exit 1
}

# Tie cell on ENA
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] fault_enable_tie]
lassign [$gate getLocation] x y
$tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
$tie setOrient [$gate getOrient]
$tie setPlacementStatus PLACED
foreach supply {VDD VSS} {
    [$tie findITerm $supply] connect [[$gate findITerm $supply] getNet]
}
set tied [odb::dbNet_create $block fault_enable_high]
[$tie findITerm H] connect $tied
set enable [$gate findITerm ENA]
puts "tied [$gate getName]/ENA, was on [[$enable getNet] getName], to [$tie getName]/H"
$enable disconnect
$enable connect $tied

write_db $check_db
