# DETAILED ROUTE SCHEDULE
# The router holds every worker of a batch (up to 1,024) until the batch ends, at about 30 MB each. With the
# stock clips of 7 gcells a batch covers a quarter of the die and the first iteration runs out of memory, so
# the clips are 9 gcells, about 600 workers a batch. The schedule is the stock one shortened, with its costs
# (shape 8, marker 32) and the first full reroute alone at the start.
# The router's memory does not grow with its threads, so it gets 14. make runs it on jemalloc (mk/flow.mk),
# because glibc's allocator keeps the memory that the batches free. jemalloc hands it back between
# iterations, although the peak of a batch stays the same.
proc route_in_steps {drc_file {incremental 0}} {
  global seed
  set_thread_count 14
  set route_steps {
    {9  0 3 8  0  8 0.95 1 1}
    {9  0 8 8 32 16 0.95 0 0}
    {9 -1 8 8 32 16 0.95 0 0}
    {9 -2 8 8 32 16 0.95 0 0}
    {9 -3 8 8 32 16 0.95 0 0}
    {9 -4 8 8 32 16 0.95 0 0}
    {9  0 8 16 32 24 0.95 0 0}
    {9 -1 8 16 32 24 0.95 0 0}
    {9 -2 8 16 32 24 0.95 0 0}
    {9 -3 8 16 32 24 0.95 0 0}
    {9 -4 8 16 32 24 0.95 0 0}
    {9 -2 8 8 32 32 0.95 1 0}
    {9  0 8 32 32 80 0.95 0 0}
    {9 -1 8 32 32 80 0.95 0 0}
    {9 -2 8 32 32 80 0.95 0 0}
    {9 -3 8 32 32 80 0.95 0 0}
    {9 -4 8 32 32 80 0.95 0 0}
    {7 -1 8 8 32 400 0.95 1 0}
    {9  0 16 128 128 800 0.99 0 0}
    {9 -1 16 128 128 800 0.99 0 0}
    {9 -2 16 128 128 800 0.99 0 0}
    {9 -3 16 128 128 800 0.99 0 0}
    {9 -4 16 128 128 800 0.99 0 0}
    {7 -2 8 8 32 800 0.99 1 0}
    {9  0 32 256 256 800 0.999 0 0}
    {9 -1 32 256 256 800 0.999 0 0}
    {9 -2 32 256 256 800 0.999 0 0}
    {9 -3 32 256 256 800 0.999 0 0}
    {9 -4 32 256 256 800 0.999 0 0}
  }
  # Incremental route: the first step routes only the nets without a wire (rip-up mode 3), and the later
  # steps mend markers as in a full route
  if {$incremental} {
    lset route_steps 0 7 3
  }
  # ROUTE_STEPS or ROUTE_DEADLINE (seconds since the epoch) ends the schedule early, for a pass that is
  # routed only to look at the layout
  if {[info exists ::env(ROUTE_STEPS)]} {
    set route_steps [lrange $route_steps 0 [expr {$::env(ROUTE_STEPS) - 1}]]
  }
  detailed_route -output_drc $drc_file -or_seed $seed -verbose 1 -single_step_dr
  set steps_run 0
  foreach step $route_steps {
    if {[info exists ::env(ROUTE_DEADLINE)] && [clock seconds] > $::env(ROUTE_DEADLINE)} { break }
    drt::step_dr {*}$step
    incr steps_run
  }
  drt::step_end
  puts "route steps run: $steps_run of [llength $route_steps]"
  return [expr {$steps_run == [llength $route_steps]}]
}
