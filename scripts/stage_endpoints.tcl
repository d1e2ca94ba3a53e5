# Setup slack of every endpoint after a stage, in the Liberty's time unit, for scripts/check_stage_margin.py.
proc write_stage_endpoints {stage} {
  report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint > $::env(REPORTS_DIR)/endpoints_$stage.rpt
}
