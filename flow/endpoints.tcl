# ==========================================================================
# endpoints.tcl  Setup slack of every endpoint, for stage losses
# ==========================================================================

# One line an endpoint: its pin, its worst path's startpoint, whether that
# path starts or ends at a port, and the setup slack in ps at the slowest
# corner loaded. checks/stage_losses.py compares these tables across stages.
proc write_endpoint_slacks {tag} {
  global report_dir
  set stream [open $report_dir/$tag.endpoints.tsv w]
  puts $stream "endpoint\tstartpoint\tkind\tslack_ps"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 1e9] {
    set endpoint [get_full_name [$path_end pin]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set kind [expr {[string first / $endpoint] < 0 || [string first / $startpoint] < 0 ? "port" : "register"}]
    puts $stream [format "%s\t%s\t%s\t%.2f" $endpoint $startpoint $kind [get_property $path_end slack]]
  }
  close $stream
}
