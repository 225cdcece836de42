Metal-only ECO stages
=====================

These scripts made release 1.1, a metal-only ECO on the top's spare cells,
from the final top database of release 1.0.1. Release 2.0 synthesizes that
change from the RTL, so its make rules (``flow/eco.mk``), its map
(``map.txt``), its sign-off configuration (``signoff/tvd_top_eco.toml``) and
its source patches (``eco/``) were retired; they stand at commit cfa75a9,
where ``make eco-signoff`` rebuilds release 1.1's layout.

The scripts are kept for a later metal ECO on release 2.0, which needs a map
of its own and make rules like those of cfa75a9:

- ``map.py``: connects spare cells and rewires pins as a map file says, and
  stops on a tapped net that already has 8 loads;
- ``chains.py``: adds used spare flops to the scan chain report;
- ``route.tcl``, ``scratch.tcl``, ``wires.py``: route the ECO's nets with
  every other net held as special wiring in a scratch session, and splice
  the routes back;
- ``compare_wires.py``, ``compare_gds.py``: compare every other net's
  wiring and the GDS with the start;
- ``final.tcl``, ``report.tcl``, ``image.tcl``, ``spare_cells.py``: final
  database, timing reports (with the ECO's own constraints from the
  ``ECO_SDC`` variable, when it has any), picture and spare-cell report.

They were last run at cfa75a9 (run R45). Nothing here has been run on
release 2.0.
