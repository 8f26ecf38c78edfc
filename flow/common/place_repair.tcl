# Setup repair after placement sizing, before legalization

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
report_worst_slack -max
report_tns
