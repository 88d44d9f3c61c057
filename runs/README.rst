Runs
====

One row per run that reached a stage, in ``runs.csv``. Figures are at the slow corner (1.08 V,
125 C) with 5% OCV, 0.25 ns setup uncertainty, scan flops in place and ideal clocks unless the
record says otherwise. Logic cells exclude buffers and ties. "--" means the stage did not give
the figure.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` holds the main figures of the last full sign-off run of each level. It is written
by the sign-off command (``signoff run signoff/NAME.toml --record``), not by hand; the fec_part
rows come from partition route 4's run (``part_route_4.rst``) and the fec_top rows from top
route 4's (``top_route_4.rst``).
