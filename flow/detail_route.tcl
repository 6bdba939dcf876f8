# Detailed route hook: the router's own thread count

if {![info exists ::env(CPMD_ROUTE_THREADS)] || ![string is integer -strict $::env(CPMD_ROUTE_THREADS)]} {
  utl::error FLW 945 "CPMD_ROUTE_THREADS must be a whole number of threads."
}
set_thread_count $::env(CPMD_ROUTE_THREADS)
utl::info FLW 946 "Detailed routing with $::env(CPMD_ROUTE_THREADS) threads."
