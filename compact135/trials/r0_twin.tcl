# R0's twin: R0 with the global placer's seed drawn anew

source compact135/trials/r0.tcl
lappend place_options -random_seed 2
