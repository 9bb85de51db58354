# Totals of report_power's cell groups, in watts. Standard cells are every
# group but Macro and Pad.
proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6 -format json
  set text [sta::redirect_string_end]
  set totals {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+0-9.eE\]+)" $text -> value]} {
      error "report_power gave no total for $group"
    }
    dict set totals $group $value
  }
  dict set totals cells [expr {[dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad]}]
  return $totals
}
