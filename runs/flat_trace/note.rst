Trace of run 70's flat timing against the partitions' views
===========================================================

These scripts timed the worst flat setup path (func_full, SS) and hold path (func_full, FF) of run 70 again, flat as ``make measure-flat`` loads the design and at the top with the partitions' timing views as sign-off's timing session loads it, and timed ``are_port_w`` alone as ``flow/views.tcl`` does.
They were run by hand from the repository's root on copies of run 70's final files, with the paths of the build machine written in; they are not part of the flow or of CI.
Their results are in Top level: repair after routing, section Flat timing against the partitions' views.

=====================================  ===============================================================
Script                                 Session
=====================================  ===============================================================
``run_flat.sh`` / ``flat_paths.tcl``   flat sta session, paths with and without the OCV derates
``run_flat_slew.sh`` / ``flat_slew``   the same with zero slew on the first cells behind the pins
``run_view.sh`` / ``view_paths.tcl``   openroad on the top's final database with the views
``run_part.sh`` / ``part_paths.tcl``   ``are_port_w`` alone under its timing view constraints
``run_part_outputs.sh``                ``are_port_w``'s clock-to-output arcs, early and late
``reports.tcl``, ``paths_*.tcl``       the path lists and the report procedures
=====================================  ===============================================================
