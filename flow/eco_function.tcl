set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_common.tcl]
set_thread_count $::env(THREADS)

# routed release 1.1 database at the base period
eco_open [info script]

# combinational cells in the fan-in of a pin, a few levels deep
proc fanin_cells {iterm depth} {
  set cells [dict create]
  set frontier [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} { continue }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} { continue }
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

eco_begin

# symmetric LLR saturation
# The last lane's a-posteriori LLR is clipped where it enters the reorder
# buffer's write register: -32 becomes -31, so only bit 0 changes, and it is
# set when the value is 100000.
set writer_bit0 [find_register {g_lane\[(\d+)\]\.u_lane\.u_writer\.g_reorder\.rob_data_reg\[0\]\$_\w+}]
regexp {g_lane\[(\d+)\]} [plain_name $writer_bit0] -> last_lane
set lane "g_lane\\\[$last_lane\\\]\\.u_lane"
for {set bit 0} {$bit < 6} {incr bit} {
  set app($bit) [pin_net [find_register "$lane\\.u_llr\\.app\\\[$bit\\\]\\\$_\\w+"] Q]
}
set write_cone [dict create]
foreach byte {0 1 2 3} {
  set register [find_register "$lane\\.u_writer\\.g_reorder\\.rob_data_reg\\\[[expr {8 * $byte}]\\\]\\\$_\\w+"]
  set write_cone [dict merge $write_cone [fanin_cells [$register findITerm D] 3]]
}
set app0_sinks {}
foreach iterm [$app(0) getITerms] {
  if {[$iterm isInputSignal] && [dict exists $write_cone [[$iterm getInst] getName]]} { lappend app0_sinks $iterm }
}
if {[llength $app0_sinks] == 0} { error "app\[0\] of lane $last_lane reaches no reorder buffer write register" }
set upper_zero [add_net eco_llr_upper_zero]
set app0_clipped [add_net eco_llr_app0_clipped]
set near [register_centre "$lane\\.u_writer\\.g_reorder\\.rob_data_reg\\\[0\\\]\\\$_\\w+"]
for {set bit 0} {$bit < 6} {incr bit} { set app($bit) [tap $app($bit) $near] }
add_cell sg13g2_nor4_1 eco_llr_upper_zero_nor [list A $app(1) B $app(2) C $app(3) D $app(4) Y $upper_zero]
add_cell sg13g2_a21o_1 eco_llr_clip_or [list A1 $app(5) A2 $upper_zero B1 $app(0) X $app0_clipped]
foreach iterm $app0_sinks { reconnect $iterm $app0_clipped }

# ID revision 2
# A read of ID is word 0 outside the status state (3). The read data register's
# bit 0 is cleared and bit 1 set for it, and every other read stays as it was.
set cfg {u_regs\.u_cfg}
for {set bit 0} {$bit < 10} {incr bit} {
  set word($bit) [pin_net [find_register "$cfg\\.word\\\[$bit\\\]\\\$_\\w+"] Q]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set state($bit) [pin_net [find_register "$cfg\\.state\\\[$bit\\\]\\\$_\\w+"] Q]
}
set rdata0 [find_register "$cfg\\.cfg_rdata\\\[0\\\]\\\$_\\w+"]
set rdata1 [find_register "$cfg\\.cfg_rdata\\\[1\\\]\\\$_\\w+"]
set read0 [pin_net $rdata0 D]
set read1 [pin_net $rdata1 D]
set near [register_centre "$cfg\\.cfg_rdata\\\[0\\\]\\\$_\\w+"]
foreach bit [array names word] { set word($bit) [tap $word($bit) $near] }
foreach bit [array names state] { set state($bit) [tap $state($bit) $near] }
set read0 [tap $read0 $near]
set word_low [add_net eco_id_word_low]
set word_mid [add_net eco_id_word_mid]
set word_high [add_net eco_id_word_high]
set not_status [add_net eco_id_not_status]
set id_read [add_net eco_id_read]
set read0_new [add_net eco_id_rdata0]
set read1_new [add_net eco_id_rdata1]
add_cell sg13g2_nor4_1 eco_id_word_low_nor [list A $word(0) B $word(1) C $word(2) D $word(3) Y $word_low]
add_cell sg13g2_nor4_1 eco_id_word_mid_nor [list A $word(4) B $word(5) C $word(6) D $word(7) Y $word_mid]
add_cell sg13g2_nor2_1 eco_id_word_high_nor [list A $word(8) B $word(9) Y $word_high]
add_cell sg13g2_nand3b_1 eco_id_not_status_nand [list A_N $state(2) B $state(1) C $state(0) Y $not_status]
add_cell sg13g2_and4_1 eco_id_read_and [list A $word_low B $word_mid C $word_high D $not_status X $id_read]
add_cell sg13g2_nor2b_1 eco_id_rdata0_nor [list A $id_read B_N $read0 Y $read0_new]
add_cell sg13g2_a21o_1 eco_id_rdata1_or [list A1 $read0 A2 $id_read B1 $read1 X $read1_new]
reconnect [$rdata0 findITerm D] $read0_new
reconnect [$rdata1 findITerm D] $read1_new
global_connect

# placement on free sites
# Each new cell goes where the fill cells leave room nearest to the middle of
# its pins. Only the fill cells under it are taken out, and the gap beside it
# is filled again, so no start cell moves.
foreach cell $added_cells { place_on_fill $cell {*}[pin_centre $cell] }

# legalize the new cells alone, route the nets on them, and time the result
eco_legalize
eco_route
eco_figures
eco_touched
foreach cell $added_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -path_delay max -scenes slow -through [get_pins [$cell getName]/[[$iterm getMTerm] getName]] -format end
    }
  }
}
eco_close
