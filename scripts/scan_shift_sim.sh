#!/usr/bin/env bash
# Scan shift simulation of the netlist

set -u

netlist=${1:-build/flow/results/ihp-sg13g2/aegirine_eq/base/6_final.v}
out=build/checks/scan
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

fail() {
  echo "Scan shift: FAIL $1"
  exit 1
}

# Check the inputs and tools
[ -f "$netlist" ] || fail "netlist $netlist not found"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $out
rm -f $out/chains.txt $out/resets.txt $out/reset_bits.txt $out/mismatches.txt $out/shift.log

# Trace every chain in the netlist from its scan input to its scan output
echo "Scan shift: tracing the chains of $netlist"
cat > $out/trace.tcl <<'EOF'
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach size {512x32 64x64 512x64 256x48} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design aegirine_eq
set block [ord::get_db_block]

# Follow a net through buffers and delay cells to scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Collect the ports, ties and registers behind a net through its combinational cone
proc cone_sources {net} {
  global cone
  set key [$net getId]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set cone($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_tiehi* [$master getName]]} {
      lappend sources tiehi
    } elseif {[string match sg13g2_tielo* [$master getName]]} {
      lappend sources tielo
    } elseif {[string match BLOCK* [$master getType]] || [regexp {^sg13g2_(s?df|dl[hl]|slgcp)} [$master getName]]} {
      lappend sources register
    } else {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lappend sources {*}[cone_sources [$input getNet]]
      }
    }
  }
  set cone($key) [lsort -unique $sources]
  return $cone($key)
}

# Classify the reset and set pins of a scan flop against the reset port of its chain's domain
# Synthesis names each flop after its inferred cell ($_DFF_PN0_, $_DFFE_PN1P_ and so on), and that name
# is kept as the intent, so that a reset pin tied high by mistake is still expected to reset.
set mismatches 0
proc reset_entry {chain position inst} {
  global mismatches
  set name [$inst getName]
  set port [expr {$chain < 8 ? "rst_n" : "presetn"}]
  set named [regexp {\$_S?DFF} $name]
  set named_reset [regexp {\$_DFF(E|SR|SRE)?_[NP][NP][01]} $name]
  set pin ""
  set driven {}
  foreach candidate {RESET_B SET_B} {
    set iterm [$inst findITerm $candidate]
    if {$iterm eq "NULL"} continue
    if {$pin eq ""} {
      set pin $candidate
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "MISMATCH $chain $position $name $candidate unconnected"
      incr mismatches
      continue
    }
    set sources [cone_sources [$iterm getNet]]
    set ports {}
    foreach source $sources {
      if {$source in {rst_n presetn}} {
        lappend ports $source
      }
    }
    if {$sources eq "tiehi"} continue
    if {$ports ne $port} {
      puts "MISMATCH $chain $position $name $candidate from {$sources}, expected $port"
      incr mismatches
    }
    set pin $candidate
    lappend driven $candidate
  }
  if {[llength $driven] > 1} {
    puts "MISMATCH $chain $position $name both RESET_B and SET_B driven"
    incr mismatches
  }
  if {$pin eq ""} {
    if {$named_reset} {
      puts "MISMATCH $chain $position $name named as a reset flop, no reset or set pin"
      incr mismatches
    }
    return
  }
  if {$named && $named_reset != ([llength $driven] > 0)} {
    set state [expr {[llength $driven] ? "driven" : "tied high"}]
    puts "MISMATCH $chain $position $name $pin $state against its name"
    incr mismatches
  }
  if {[llength $driven] || $named_reset} {
    puts "RESET $chain $position [expr {$pin eq "SET_B" ? 1 : 0}] $port $pin $name"
  }
}

# Walk each chain and count its flops
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
set chained 0
for {set index 0} {$index < 9} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Scan shift: scan_in\[$index\] drives nothing"
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      error "Scan shift: chain $index forks or stops after $length flops"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        error "Scan shift: chain $index ends at $item"
      }
      break
    }
    if {[info exists seen($item)]} {
      error "Scan shift: chain $index reaches [$item getName] a second time"
    }
    set seen($item) 1
    reset_entry $index $length $item
    incr length
    set q [[$item findITerm Q] getNet]
    if {$q eq "NULL"} {
      error "Scan shift: [$item getName] has no Q net"
    }
    set loads [scan_loads $q]
  }
  puts "CHAIN $index $length"
  incr chained $length
}
if {$chained != $flops} {
  error "Scan shift: [expr {$flops - $chained}] of $flops scan flops are on no chain"
}
puts "Scan shift: $flops scan flops on nine chains"
puts "Scan reset: $mismatches reset pins against their domain or name"
EOF
SCAN_NETLIST=$netlist timeout 600 openroad -no_init -no_splash -threads 1 -exit $out/trace.tcl > $out/trace.log 2>&1
status=$?
grep '^CHAIN ' $out/trace.log > $out/chains.txt
if [ $status != 0 ] || [ $(wc -l < $out/chains.txt) != 9 ] || ! grep -q 'scan flops on nine chains' $out/trace.log; then
  grep -m 3 'Scan shift\|ERROR' $out/trace.log | sed 's/^/    /'
  fail "chains not traced, see $out/trace.log"
fi
grep '^Scan shift' $out/trace.log
lengths=$(awk '{print $3}' $out/chains.txt | paste -sd,)
echo "Scan shift: chain lengths $lengths"

# List the reset value of every flop that a reset port drives, by chain and position
grep '^RESET ' $out/trace.log > $out/resets.txt
grep '^MISMATCH ' $out/trace.log > $out/mismatches.txt
grep -q '^Scan reset: [0-9]* reset pins' $out/trace.log || fail "reset pins not classified, see $out/trace.log"
[ -s $out/resets.txt ] || fail "no flop on the chains has a reset pin driven by a reset port"
awk 'NF != 7 || $4 !~ /^[01]$/ || ($5 != "rst_n" && $5 != "presetn") { exit 1 }
  { print $2, $3, $4, ($5 == "rst_n" ? 1 : 2) }' $out/resets.txt > $out/reset_bits.txt ||
  fail "unparsed line in $out/resets.txt"
awk '{ count[$5 " " $6 " " $4]++ } END { for (key in count) print key, count[key] }' $out/resets.txt | sort |
  while read port pin value count; do
    echo "Scan reset: $count flops of the $port domain with $pin, reset value $value"
  done
mismatches=$(wc -l < $out/mismatches.txt)
if [ $mismatches != 0 ]; then
  echo "Scan reset: $mismatches reset pins disagree with their domain or name"
  head -5 $out/mismatches.txt | sed 's/^/    /'
else
  echo "Scan reset: every reset pin is driven from its domain's port or tied high as its name says"
fi

# Model the cells from Liberty; the clock gate's model is the bench's own, since Liberty gives it no function
echo "Scan shift: writing cell models"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 || fail "cell models not written, see $out/cells.log"

# Build the netlist with the shift bench
echo "Scan shift: building with Verilator"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 3 \
  --top-module aegirine_eq_scan_tb --Mdir $out/obj -o scan_tb \
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $out/cells.v tb/sg13g2_slgcp_1.v $netlist tb/scan/aegirine_eq_scan_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "Verilator build failed, see $out/build.log"; }

# Reset the filled chains from each port, then shift through every chain
echo "Scan shift: resetting and shifting"
timeout 600 $out/obj/scan_tb +lengths=$lengths +resets=$out/reset_bits.txt > $out/shift.log 2>&1
status=$?
cat $out/shift.log

# Name the reset flops that read wrong
awk 'NR == FNR { name[$2 " " $3] = $7; next }
  /^error: chain [0-9]+ position [0-9]+ / && ($3 " " $5) in name { print "Scan reset: chain " $3 " position " $5 " is " name[$3 " " $5] }' \
  $out/resets.txt $out/shift.log | sort -u

if [ $status != 0 ] || ! grep -q '^SCAN PASS$' $out/shift.log || grep -q 'SCAN FAIL\|^error\|%Error' $out/shift.log; then
  fail "see $out/shift.log"
fi
[ $mismatches = 0 ] || fail "$mismatches reset pins disagree, see $out/mismatches.txt"
echo "Scan shift: passed, reset from rst_n, presetn and both, and shift"
