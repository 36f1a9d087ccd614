proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_congestion: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting CONGESTION_THREADS]
read_db [setting CONGESTION_DATABASE]

# GLOBAL ROUTE
# The flow's own layers and adjustment, on a placed database, only to read
# the overflow; nothing is written back.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source [setting CONGESTION_FASTROUTE_TCL]
set report [setting CONGESTION_REPORT]
catch {global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report} message
puts "top_congestion: $message"
