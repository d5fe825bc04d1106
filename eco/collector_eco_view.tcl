# Collector tail threshold ECO, Liberty view at one corner

# Read the parasitics with their own divider
# Every flat name holds a slash, so the SPEF of the views carries another divider.
rename read_spef read_spef_with_slash
proc read_spef {args} {
  sta::set_path_divider |
  read_spef_with_slash {*}$args
  sta::set_path_divider /
  report_parasitic_annotation
}

source flow/common/timing_view.tcl
