# Reports at the end of a repair stage: slack, worst paths at each corner,
# electrical rules, skew, clock arrivals and the SLVT share
proc report_stage {report hold_buffers} {
  report_tns > ${report}.rpt
  report_worst_slack -max >> ${report}.rpt
  report_worst_slack -min >> ${report}.rpt
  set out [open ${report}.rpt a]
  puts $out "hold buffers $hold_buffers"
  close $out
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1 >> ${report}.rpt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> ${report}.rpt
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${report}_worst_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> ${report}_worst_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
  report_clock_skew -setup -digits 1 > ${report}_skew.rpt
  report_clock_skew -hold -digits 1 >> ${report}_skew.rpt
  report_clock_arrival ${report}_arrival.rpt
  report_vt_share ${report}_vt.rpt
}
