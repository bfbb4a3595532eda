# Kasane-RPU

Kasane-RPU is the conformal symbology renderer of a helmet-mounted display
generator, built on IHP SG13G2. It reads two pre-rendered 4-bit symbology
layers from a 64-bit frame stream, corrects them for head motion (fused gyro
and optical-tracker pose) and for visor distortion (a 33 x 27 mesh), and
scans out one 8-bit pixel per 116.16 MHz pix_clk cycle to the display
serializer. The block is one flat level with ten SRAM macros, hardened once
and placed twice on the chip. Its targets are those of avionics grade at end of
life.

![Routed block](runs/routed.png)

## Targets and results

The table below holds the statement of work's targets against the results
of run S9 (`make signoff SIGNOFF_FLAGS=--record` at commit 2c91988): the
whole sign-off run on the final layout, slew ECO included, and the
project's own checks on that layout. Timing is at the slow corner (1.08 V,
125 C) with end-of-life derates unless the row says otherwise.

| Target | Required | Result | Met |
|---|---|---|---|
| pix_clk setup, every mode, slow corner aged | 8.6088 ns, slack >= 0 | +0.749 ns worst slack | yes |
| Hold at the fast corner, fresh and aged | slack >= 0 | +0.064 ns fresh, +0.061 ns aged | yes |
| Data transition | <= 0.8 ns | 0.743 ns worst, 0 pins over | yes |
| Clock transition, every clock pin | <= 0.45 ns | 0.234 ns worst (own check) | yes |
| Clock skew, macro clock pins included | <= 0.6 ns | 0.496 ns (own check; the sign-off's figure is 0.315 ns) | yes |
| Clock insertion delay | <= 3.0 ns | 1.707 ns (own check) | yes |
| Clock trunks on Metal5 and TopMetal1 at double width | every trunk net | all 438 trunk nets, no stretch over 10 um off the layers or the rule | yes |
| pix_clk trunk up the spine and west along the channels (plan) | as planned | as planned | yes |
| sns_clk trunk west along channel 2 (plan) | as planned | up the spine and west along channel 1 | **no** |
| Static IR drop per rail | <= 2 % (21.6 mV) | 0.68 mV (0.06 %) at 38.0 mW | yes |
| Port budgets and port skew | per interface | sdc, constrained and clocks checks pass | yes |
| Pixel throughput, sustained workload | 100 % | 100 % | yes |
| Pixel path, accumulators to px_data | <= 12 cycles | 10 cycles | yes |
| IMU sample before blanking shows in that line | always | imu_latency run passes (path 12 of 16 cycles) | yes |
| Outline | 1.6:1 at 52 % starting utilization | 2395.20 x 1496.88 um core, 51.83 % | yes |
| North-east keep-out, height / 5 | no cell, pin or wire | floorplan check passes on the routed layout, and the views check on the LEF | yes |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | yes |
| DRC and LVS | clean | 0 markers, LVS passes | yes |
| Placed instances | about 31,000 (plan) | 37,807 with DEPTH = 4, the lower bound | above plan |
| Coverage, lines and branches | >= 90 % | 99.8 % and 98.6 % | yes |
| Mutants, full and control draws | >= 85 % and >= 70 % | 86.7 % and 100 % | yes |


## Status

The sign-off command gave SIGNOFF PASS in run S9, with 29 checks passed,
and the project's own scripts passed on the same layout, so `make signoff`
ended without a failure. Run S10, a plain `make signoff` at commit a13f959,
read the same layout and gave SIGNOFF PASS with 30 checks, its figures
within the record of S9, and the own scripts passed again. The block is still **not signed off** against the
plan, because the sns_clk trunk does not follow its planned route. That
item is listed in signoff/pending with its cause.

Closed: the testbench, coverage, mutants and gate-level simulation;
equivalence and the RTL match; crossings and structure; setup, hold and
data slew in all four modes at every corner, the slew ECO included in the
flow; clocks, port budgets and exceptions; placement, grid, routing,
antennas, power and IR drop; DRC and LVS; the record of the sign-off
figures; the clock trunks on Metal5 and TopMetal1 at double width and the
pix_clk trunk on its planned route; the floorplan, clock skew, insertion
and slew, scan shift and four-state reset checks, each also seen to fail
on a planted bad input; the hand-off views and their check. RTL freeze is
declared at commit 360c0dc (specification, section 14).

Open:

- the sns_clk trunk: placement puts the sensor-link input stage at the east
  end of channel 1, so the trunk climbs the spine and runs west along
  channel 1 instead of channel 2; two placements with a region for the
  input stage failed (runs/clock_trunk.rst);
- the placed instance count is 22 % above the plan's 31,000 at the lowest
  allowed pose-history depth.

The figures of run S9 and the records behind every decision are in
[runs/](runs/README.rst).


## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): functional sign-off with bench, coverage and mutants, flow to detailed placement, equivalence of the placed netlist, early sign-off, floorplan check and its planted fault |
| `make place` | synthesis, outline, floorplan, grid, scan, placement and placed timing |
| `make final` | clock trees, routing, fill, slew ECO rounds, final database, GDS and picture |
| `make eco` | the slew ECO rounds alone, from the filled layout |
| `make views` | hand-off views (GDS, LEF, netlists, pin order, SPEF per RC corner, SDC per mode, Liberty per mode and corner, timing reports) and their checks: every model arc against flat timing, and each SDC alone against the sign-off's slack (`SIGNOFF_REPORT`, by default `build/signoff/kasane_rpu/report.json`) |
| `make handoff` | `make views`, the clock and trunk checks, and the hand-off set in `build/kasane_rpu/handoff` with its manifest |
| `make signoff` | everything up to `make final`, the whole `signoff run`, then the own clock, trunk, floorplan, scan and reset checks |
| `make check-scan check-reset-x` | scan shift through every chain, four-state reset check |
| `make em-density` | peak current density of the supply nets per layer, from the last sign-off's IR output, against the kit's limits (an analysis for the integration notes) |
| `make check-floorplan-fault check-clock-fault check-scan-fault check-scan-order-fault check-reset-x-fault views-fault views-model-fault views-sdc-fault views-limit-fault em-density-fault` | each own check run on its planted bad input, where it must fail |

The build folder is `build/`. The documents are in `doc/`: the design
specification, the interface specification, the integration notes and the
design review. Run records are in `runs/`.
