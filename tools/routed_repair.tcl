# Post-route timing repair for the layout tool. The flow's scripts call only the procedure below,
# so that another layout tool needs another body for it, not other scripts.
#
# routed_repair RULES SETUP_MARGIN HOLD_MARGIN DRC_REPORT
#   RULES         extraction rules of the platform
#   SETUP_MARGIN  setup slack to keep, in the libraries' time unit
#   HOLD_MARGIN   hold slack to reach, in the libraries' time unit
#   DRC_REPORT    the detailed router's violation report of the repair's routing
# It repairs on extracted parasitics, routes the changed nets again, extracts again and keeps
# only the rounds that gain; hold repair keeps SETUP_MARGIN of setup slack.
proc routed_repair {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -hold_args [list -setup_margin $setup_margin] \
    -route_args [list -output_drc $drc_report]
}
