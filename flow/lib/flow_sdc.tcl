# Flow constraints: the functional mode with the scan controls left free

# The flow times the functional mode, and we release scan_enable and scan_mode
# so that shift and test paths are timed and repaired for hold in the same run.
foreach port [get_ports -quiet {scan_enable scan_mode}] {
  unset_case_analysis $port
}
