# SLACK AND AREA
# One line a corner in the log, so that runs can be compared by grep, and the
# worst paths of each stage under its own name in the reports.
proc report_stage {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Stage %s, corner %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
      $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set prefix $::env(REPORTS)/$stage
  report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > ${prefix}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > ${prefix}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  report_design_area
}

# REBUFFER CHAINS
# repair_timing can string dozens of buffers in series on one path and then fail
# on it. Such chains are taken out and the paths repaired again without buffering.
# A chain with a buffer among the instances of the dict kept stays: on a routed
# database the global router could not join the routes of a removed buffer's
# two nets (GRT-0703 in dev-5's ECO, on a chain left by the routing stage).
proc remove_rebuffer_chains {repair_options {kept {}}} {
  set chained {}
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      if {[dict exists $kept $inst] || [dict exists $kept [$driver getInst]]} {
        incr left
        continue
      }
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "Buffers in rebuffer chains: [llength $chained], and $left links of earlier chains kept"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing {*}$repair_options -skip_buffering
  }
}
