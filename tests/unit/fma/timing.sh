#!/usr/bin/env bash
# Unplaced timing estimate of lss_fma at ASAP7 SS 0.63 V 100 C, no wire load
#
# Runs lss_fma alone and behind an 8:1 operand select, each through Yosys and
# OpenSTA, and prints the worst path of each stage. Outputs go to
# build/arith_fma/timing (FMA_BUILD overrides the parent folder), and
# FMA_ABC_SCRIPT replaces the ABC script below.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
unit=$root/tests/unit/fma
out=${FMA_BUILD:-$root/build/arith_fma}/timing
rtl=${FMA_RTL:-$root/rtl}
mkdir -p "$out/lib"
cd "$out"

# Liberty copies, RVT and LVT
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in RVT LVT; do
  for group in AO OA SIMPLE INVBUF; do
    source_lib=$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)
    zcat "$source_lib" > "lib/$(basename "$source_lib" .gz)"
  done
  cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" lib/
done

# ABC script without dc2, which rebuilds prefix adders as ripple chains
cat > speed.abc <<'EOS'
strash
&get -n
&st
&dch
&nf
&put
buffer
upsize
dnsize
stime -p
EOS

abc_script=${FMA_ABC_SCRIPT:-speed.abc}

cat > abc.constr <<'EOS'
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
EOS

for top in lss_fma lss_fma_timing_wrap; do
  {
    for lib in lib/*.lib; do
      echo "read_liberty -lib $lib"
    done
    echo "read_slang $rtl/lss_fma.sv $rtl/lss_fma_*.sv $unit/lss_fma_timing_wrap.sv --top $top"
    echo "synth -flatten -top $top -noabc"
    echo "dfflibmap -liberty lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use SDF* -dont_use ICG* -dont_use *ASYNC* -dont_use DFFL*"
    echo -n "abc -script $abc_script -constr abc.constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    for lib in lib/*.lib; do
      case $lib in *SEQ*) ;; *) echo -n " -liberty $lib" ;; esac
    done
    echo
    echo "opt_clean -purge"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
    echo -n "stat"
    for lib in lib/*.lib; do
      echo -n " -liberty $lib"
    done
    echo
    echo "write_verilog -noattr -noexpr $top.v"
  } > $top.ys
  yosys -q -l $top.synth.log -s $top.ys > /dev/null

  cat > $top.sta.tcl <<EOS
foreach lib [glob lib/*.lib] { read_liberty \$lib }
read_verilog $top.v
link_design $top
create_clock -name clk -period 1250 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 3.898 [all_outputs]
set result_flops [get_cells -of_objects [get_nets result*]]
set result_pins [get_pins -of_objects \$result_flops -filter "name==D"]
set other_pins {}
foreach pin [all_registers -data_pins] {
  if {[lsearch -exact \$result_pins \$pin] < 0} { lappend other_pins \$pin }
}
puts "=== stage 1"
report_checks -path_delay max -to \$other_pins -format full -digits 1 -fields {fanout}
puts "=== stage 2"
report_checks -path_delay max -to \$result_pins -format full -digits 1 -fields {fanout}
EOS
  sta -no_splash -exit $top.sta.tcl > $top.sta.log 2>&1

  echo "$top: $(grep 'Chip area' $top.synth.log | sed 's/ *Chip area for module .*: //') um2, $(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' $top.synth.log | awk '{print $1}') cells"
  grep -E "^=== stage|data arrival time" $top.sta.log | awk 'NR % 3 != 0' | paste - - | awk '{print "  " $2, $3, "arrival", $4, "ps"}'
done
