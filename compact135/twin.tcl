# Release 4.0's twin: its settings with the global placer's seed drawn anew

source compact135/settings.tcl
lappend place_options -random_seed 2
