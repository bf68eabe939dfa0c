# Synthesis at the slow corner, run by yosys -c
yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
file mkdir $build/lib $build/reports

# Liberty
# ABC reads no gzip, so the slow views are unpacked into the build folder.
set libs {}
foreach file [cell_libs SS] {
    set plain $build/lib/[file rootname [file tail $file]]
    if {[file extension $file] eq ".gz"} {
        exec gzip -dc $file > $plain
    } else {
        set plain $file
    }
    lappend libs $plain
}
set flop_lib [lsearch -inline $libs *SEQ_[lindex $vts 0]VT_SS*]

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, hierarchy kept for the count by unit
synth -top $top -booth -noabc -run :fine
synth -top $top -booth -noabc -run fine:check
tee -q -o $build/reports/synth_hierarchy.txt stat -top $top

# Cells by unit: generic gates and flops under each instance, to two levels below the top
set file [open $build/reports/synth_hierarchy.txt]
set text [read $file]
close $file
set total 0
set units {}
set modules {}
foreach line [split [string range $text [string first "design hierarchy" $text] end] "\n"] {
    if {$total && [string trim $line] eq ""} break
    if {![regexp {^\s*(\d+) \s*(\S+)$} $line -> count name]} continue
    if {!$total} {
        set total $count
        continue
    }
    lassign [split $name $] module path
    set path [lrange [split $path .] 1 end]
    dict set modules [join $path .] $module
    foreach depth {1 2} {
        if {[llength $path] >= $depth} {
            dict incr units [join [lrange $path 0 [expr {$depth - 1}]] .] $count
        }
    }
}
set file [open $build/reports/synth_units.txt w]
puts $file [format "%-36s %-22s %10s %7s" instance module generic share]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    set label [expr {[string match *.* $unit] ? "  $unit" : $unit}]
    set module [expr {[dict exists $modules $unit] ? [dict get $modules $unit] : "-"}]
    puts $file [format "%-36s %-22s %10d %6.1f%%" $label $module $count [expr {100.0 * $count / $total}]]
}
puts $file [format "%-36s %-22s %10d" total $top $total]
close $file

# Flat from here, so that ABC optimises and sizes across the units
flatten
opt -purge

# Register names follow the RTL, so equivalence can match them.
splitnets
yosys rename -wire {t:$*DFF*}

# Mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set script "+[string map {" ; " ";" " " ","} [string trim [regsub -all {\s+} $abc_script " "]]]"
abc -script $script {*}$lib_args {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Netlist
opt_clean -purge
tee -o $build/reports/synth_stat.txt stat {*}$lib_args
tee -o $build/reports/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
