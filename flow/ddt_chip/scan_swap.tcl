# SCAN FLOP SWAP
# Every flop of the top's own becomes its scan twin, with its pins kept.
# Shift enable comes from the scan_en pad. Until the chains are stitched
# after placement, each flop's scan input holds its own output.
# Reset synchronizer stages (SCAN_EXCLUDE) stay plain flops: shifting
# through them would reset the logic behind them in the middle of a load.
# The first stage of every synchronizer stays a plain flop too, so that it
# feeds its second stage alone and no chain link or lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "sg13g2_IOPadIn" } {
    set scan_enable_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if { $scan_enable_net == "" } {
  utl::error FLW 902 "no pad drives scan_en into the core"
}

# The scan twin has two more pins, so each flop is made anew under its own
# name and takes over the old one's nets.
set unscanned {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set unscanned $::env(SCAN_EXCLUDE)
}
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $scan_twin [[$inst getMaster] getName]] } {
    continue
  }
  set excluded [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
  foreach pattern $unscanned {
    if { [string match $pattern [$inst getName]] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
  } else {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable_net
  set output [$flop findITerm Q]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$flop findITerm SCD] connect [$output getNet]
}
utl::info FLW 903 "swapped [llength $flops] flops for scan flops, $kept kept off the chains"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of a gate that it infers low. Every gate
# must be open in scan shift, so such a gate takes test_mode from its pad,
# as the gates of the RTL do.
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "sg13g2_IOPadIn" } {
    set test_mode_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set rewired 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if { $net == "NULL" || $net == $test_mode_net } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      $test_enable disconnect
      $test_enable connect $test_mode_net
      incr rewired
      break
    }
  }
}
utl::info FLW 905 "clock gates: $rewired test enables wired to test_mode"

# The divider's generated clocks go with the flops that they start from, so
# the constraints are read again onto the new flops.
read_sdc $::env(CHIP_SDC)
