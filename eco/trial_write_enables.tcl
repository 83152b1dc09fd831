# A TRIAL OF THE METAL-ONLY ECO FLOW, NOT A RELEASE
# Every macro's write enable is held low in scan shift (eco/trial_write_enables.patch).
#
# The layout already decodes scan shift for the chip selects: each macro's ce_in comes from a NOR2 of its
# select and a regional copy of scan_shift (test_mode and scan_en), buffered from one AND2. The change reads
# those copies. Each region's copy gets a spare inverter, and each write enable an AND2 of the old enable and
# its region's inverted copy, in front of the macro's we_in pin. So no net of the change crosses the die.
# (Run 027's first change file decoded test_mode and a scan-enable leaf with a spare NAND2 in the middle of
# the band and drove four quarter buffers from it: those inputs broke the slew limit.)
set block [ord::get_db_block]
set test_mode [[[$block findBTerm test_mode] getNet] getName]

proc single_input {inst} {
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Whether a net carries scan_shift: through buffers back to a gate that reads test_mode
proc is_scan_shift {net} {
  global test_mode
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq $test_mode} {
        return 1
      }
    }
    set input [single_input $inst]
    if {$input eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
}

# The scan_shift copy that gates a macro's ce_in: back through buffers to the gate, then its input that
# carries scan_shift
proc scan_shift_copy {macro} {
  set net [[$macro findITerm ce_in] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set input [single_input $inst]
    if {$input eq "" || ![string match BUF* [[$inst getMaster] getName]]} break
    set net [$input getNet]
  }
  set copies [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [is_scan_shift [$pin getNet]] ? [[$pin getNet] getName] : [continue]}}]
  if {[llength $copies] != 1} {
    error "no single scan_shift input at the gate [$inst getName] of [$macro getName]/ce_in: $copies"
  }
  return [lindex $copies 0]
}

set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend units [scan_shift_copy $inst] [string range [$inst getName] 0 end-[string length .u_macro]]
  }
}
if {[dict size $units] == 0} {
  error "no macro found"
}

# REGIONAL INVERTERS
set region 0
dict for {copy names} $units {
  gate eco_scan_shift_n_$region INVx2_ASAP7_75t_L [list A $copy]
  # WRITE ENABLE GATES
  foreach unit [lsort $names] {
    gate $unit.eco_we AND2x2_ASAP7_75t_L [list A old B eco_scan_shift_n_$region] $unit.u_macro/we_in
  }
  incr region
}
