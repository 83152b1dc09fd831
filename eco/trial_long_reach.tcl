# A BAD INPUT: RUN 027'S CHANGE FILE, WHOSE DECODE DRIVES FOUR BUFFERS ACROSS THE DIE
set block [ord::get_db_block]

# SCAN-SHIFT DECODE
# scan_en is taken from the leaf of its tree nearest the middle of the logic band, as in release 1.2.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMax}]] +
                     [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMin}]]) / 2}]
set tap ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set enables [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] eq "SE" && [string match SDF* [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}}]
  if {[llength $enables] == 0} continue
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$tap eq "" || $distance < $tap_distance} {
    set tap [$net getName]
    set tap_distance $distance
  }
}
if {$tap eq ""} {
  error "no scan-enable leaf found"
}
set test_mode [[[$block findBTerm test_mode] getNet] getName]
gate eco_scan_shift_n NAND2x1_ASAP7_75t_L [list A $test_mode B $tap]

# QUARTER BUFFERS
foreach quarter {north_west north_east south_west south_east} {
  gate eco_scan_shift_n_$quarter BUFx2_ASAP7_75t_L {A eco_scan_shift_n}
}

# WRITE ENABLE GATES
foreach {quarter units} {
  north_west {u_capture.u_seg_a_0 u_capture.u_seg_a_1 u_capture.u_seg_a_2 u_capture.u_seg_a_3}
  north_east {u_template.u_buffer_0 u_accum.u_bank_0 u_accum.u_bank_1 u_accum.u_bank_2 u_accum.u_bank_3}
  south_west {u_capture.u_seg_b_0 u_capture.u_seg_b_1 u_capture.u_seg_b_2 u_capture.u_seg_b_3}
  south_east {u_template.u_buffer_1 u_accum.u_bank_4 u_accum.u_bank_5 u_accum.u_bank_6 u_accum.u_bank_7}
} {
  foreach unit $units {
    gate $unit.eco_we AND2x2_ASAP7_75t_L [list A old B eco_scan_shift_n_$quarter] $unit.u_macro/we_in
  }
}
