#!/bin/bash
# ==============================================================================
# equivalence_job.sh : eqcheck job for a scan-stitched netlist
# ==============================================================================
# Reads TOP and LIBS from the environment; inputs lie in inputs/ below the job.

libraries=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)

cat <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['inputs/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
JOB
