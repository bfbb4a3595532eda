# Kasane-RPU release 2.1: release 2.0 with tracker fixes held at the port

include = ["signoff/kasane_rpu.limits.toml", "signoff/kasane_rpu_compact.limits.toml"]
design  = "eco_fix/design.json"

# The gate-level run +test=edges +full of the release 1.4 testbench took
# 885 s of its 1,200 s time-out on a quiet machine (run S22) and ran out
# of time beside other release runs (run R9), so every tool gets twice
# the time.
patience = 2

[files]
synth = "build/kasane_rpu_fix/synth/kasane_rpu.v"
def   = "build/kasane_rpu_fix/final.def"
gds   = "build/kasane_rpu_fix/final.gds"

# Modes, the main one first
[[mode]]
name = "func_aged"
sdc  = ["constraints/release_2_1/func_aged.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/release_2_1/func_fresh.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/release_2_1/shift_aged.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/release_2_1/shift_fresh.sdc"]

# Band buffers and distortion mesh
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low"

# Sensor-link FIFO pointers, the sensor-side state behind link_clear and
# the fix credit returned to the sensor side
[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_link.u_fifo.wr_gray", "u_sensor_link.u_fifo.rd_gray", "u_sensor_link.sns_up", "u_sensor_link.fix_freed"]
reason = "Gray-coded FIFO pointers, one bit changes per step; sns_up is a level; fix_freed is a toggle, one change per returned fix"

# Sensor-link FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_sensor_link.u_fifo.g_entry*"]
reason = "a word is read only once the synchronized write pointer shows it written"

# Resets in the functional modes. The shift modes hold them high by case
# analysis, so they cross nothing there.
[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "sns_rst_n"]
modes  = ["func_aged", "func_fresh"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

# Release 2.1 is the release 2.0 layout flow with the new netlist: the
# ports, pins, their order and the outline of release 2.0 stay.
[frozen]
start  = "build/kasane_rpu_compact/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 changes the sensor-link flow control in the RTL; the block keeps the ports, pin places, pin order and outline of release 2.0"

# Feed points of the IR check: every crossing of a TopMetal1 strap with a
# chip TopMetal2 strap of the same net. The chip straps run east to west,
# each net at a 200 um pitch with VDD and VSS alternating every 100 um,
# here from 50 um (VDD) and 150 um (VSS) above the south core edge.
# The lists below are written by scripts/power_sources.tcl.
[power]
sources.VDD = [
    ["TopMetal1", 2102.68, 61.34],
    ["TopMetal1", 2102.68, 261.34],
    ["TopMetal1", 2102.68, 461.34],
    ["TopMetal1", 2102.68, 661.34],
    ["TopMetal1", 2102.68, 861.34],
    ["TopMetal1", 2027.08, 61.34],
    ["TopMetal1", 2027.08, 261.34],
    ["TopMetal1", 2027.08, 461.34],
    ["TopMetal1", 2027.08, 661.34],
    ["TopMetal1", 2027.08, 861.34],
    ["TopMetal1", 1951.48, 61.34],
    ["TopMetal1", 1951.48, 261.34],
    ["TopMetal1", 1951.48, 461.34],
    ["TopMetal1", 1951.48, 661.34],
    ["TopMetal1", 1951.48, 861.34],
    ["TopMetal1", 1875.88, 61.34],
    ["TopMetal1", 1875.88, 261.34],
    ["TopMetal1", 1875.88, 461.34],
    ["TopMetal1", 1875.88, 661.34],
    ["TopMetal1", 1875.88, 861.34],
    ["TopMetal1", 1800.28, 61.34],
    ["TopMetal1", 1800.28, 261.34],
    ["TopMetal1", 1800.28, 461.34],
    ["TopMetal1", 1800.28, 661.34],
    ["TopMetal1", 1800.28, 861.34],
    ["TopMetal1", 1800.28, 1061.34],
    ["TopMetal1", 1800.28, 1261.34],
    ["TopMetal1", 1724.68, 61.34],
    ["TopMetal1", 1724.68, 261.34],
    ["TopMetal1", 1724.68, 461.34],
    ["TopMetal1", 1724.68, 661.34],
    ["TopMetal1", 1724.68, 861.34],
    ["TopMetal1", 1724.68, 1061.34],
    ["TopMetal1", 1724.68, 1261.34],
    ["TopMetal1", 1649.08, 61.34],
    ["TopMetal1", 1649.08, 261.34],
    ["TopMetal1", 1649.08, 461.34],
    ["TopMetal1", 1649.08, 661.34],
    ["TopMetal1", 1649.08, 861.34],
    ["TopMetal1", 1649.08, 1061.34],
    ["TopMetal1", 1649.08, 1261.34],
    ["TopMetal1", 1573.48, 61.34],
    ["TopMetal1", 1573.48, 261.34],
    ["TopMetal1", 1573.48, 461.34],
    ["TopMetal1", 1573.48, 661.34],
    ["TopMetal1", 1573.48, 861.34],
    ["TopMetal1", 1573.48, 1061.34],
    ["TopMetal1", 1573.48, 1261.34],
    ["TopMetal1", 1497.88, 61.34],
    ["TopMetal1", 1497.88, 261.34],
    ["TopMetal1", 1497.88, 461.34],
    ["TopMetal1", 1497.88, 661.34],
    ["TopMetal1", 1497.88, 861.34],
    ["TopMetal1", 1497.88, 1061.34],
    ["TopMetal1", 1497.88, 1261.34],
    ["TopMetal1", 1422.28, 61.34],
    ["TopMetal1", 1422.28, 261.34],
    ["TopMetal1", 1422.28, 461.34],
    ["TopMetal1", 1422.28, 661.34],
    ["TopMetal1", 1422.28, 861.34],
    ["TopMetal1", 1422.28, 1061.34],
    ["TopMetal1", 1422.28, 1261.34],
    ["TopMetal1", 1346.68, 61.34],
    ["TopMetal1", 1346.68, 261.34],
    ["TopMetal1", 1346.68, 461.34],
    ["TopMetal1", 1346.68, 661.34],
    ["TopMetal1", 1346.68, 861.34],
    ["TopMetal1", 1346.68, 1061.34],
    ["TopMetal1", 1346.68, 1261.34],
    ["TopMetal1", 1271.08, 61.34],
    ["TopMetal1", 1271.08, 261.34],
    ["TopMetal1", 1271.08, 461.34],
    ["TopMetal1", 1271.08, 661.34],
    ["TopMetal1", 1271.08, 861.34],
    ["TopMetal1", 1271.08, 1061.34],
    ["TopMetal1", 1271.08, 1261.34],
    ["TopMetal1", 1195.48, 61.34],
    ["TopMetal1", 1195.48, 261.34],
    ["TopMetal1", 1195.48, 461.34],
    ["TopMetal1", 1195.48, 661.34],
    ["TopMetal1", 1195.48, 861.34],
    ["TopMetal1", 1195.48, 1061.34],
    ["TopMetal1", 1195.48, 1261.34],
    ["TopMetal1", 1119.88, 61.34],
    ["TopMetal1", 1119.88, 261.34],
    ["TopMetal1", 1119.88, 461.34],
    ["TopMetal1", 1119.88, 661.34],
    ["TopMetal1", 1119.88, 861.34],
    ["TopMetal1", 1119.88, 1061.34],
    ["TopMetal1", 1119.88, 1261.34],
    ["TopMetal1", 1044.28, 61.34],
    ["TopMetal1", 1044.28, 261.34],
    ["TopMetal1", 1044.28, 461.34],
    ["TopMetal1", 1044.28, 661.34],
    ["TopMetal1", 1044.28, 861.34],
    ["TopMetal1", 1044.28, 1061.34],
    ["TopMetal1", 1044.28, 1261.34],
    ["TopMetal1", 968.68, 61.34],
    ["TopMetal1", 968.68, 261.34],
    ["TopMetal1", 968.68, 461.34],
    ["TopMetal1", 968.68, 661.34],
    ["TopMetal1", 968.68, 861.34],
    ["TopMetal1", 968.68, 1061.34],
    ["TopMetal1", 968.68, 1261.34],
    ["TopMetal1", 893.08, 61.34],
    ["TopMetal1", 893.08, 261.34],
    ["TopMetal1", 893.08, 461.34],
    ["TopMetal1", 893.08, 661.34],
    ["TopMetal1", 893.08, 861.34],
    ["TopMetal1", 893.08, 1061.34],
    ["TopMetal1", 893.08, 1261.34],
    ["TopMetal1", 817.48, 61.34],
    ["TopMetal1", 817.48, 261.34],
    ["TopMetal1", 817.48, 461.34],
    ["TopMetal1", 817.48, 661.34],
    ["TopMetal1", 817.48, 861.34],
    ["TopMetal1", 817.48, 1061.34],
    ["TopMetal1", 817.48, 1261.34],
    ["TopMetal1", 741.88, 61.34],
    ["TopMetal1", 741.88, 261.34],
    ["TopMetal1", 741.88, 461.34],
    ["TopMetal1", 741.88, 661.34],
    ["TopMetal1", 741.88, 861.34],
    ["TopMetal1", 741.88, 1061.34],
    ["TopMetal1", 741.88, 1261.34],
    ["TopMetal1", 666.28, 61.34],
    ["TopMetal1", 666.28, 261.34],
    ["TopMetal1", 666.28, 461.34],
    ["TopMetal1", 666.28, 661.34],
    ["TopMetal1", 666.28, 861.34],
    ["TopMetal1", 666.28, 1061.34],
    ["TopMetal1", 666.28, 1261.34],
    ["TopMetal1", 590.68, 61.34],
    ["TopMetal1", 590.68, 261.34],
    ["TopMetal1", 590.68, 461.34],
    ["TopMetal1", 590.68, 661.34],
    ["TopMetal1", 590.68, 861.34],
    ["TopMetal1", 590.68, 1061.34],
    ["TopMetal1", 590.68, 1261.34],
    ["TopMetal1", 515.08, 61.34],
    ["TopMetal1", 515.08, 261.34],
    ["TopMetal1", 515.08, 461.34],
    ["TopMetal1", 515.08, 661.34],
    ["TopMetal1", 515.08, 861.34],
    ["TopMetal1", 515.08, 1061.34],
    ["TopMetal1", 515.08, 1261.34],
    ["TopMetal1", 439.48, 61.34],
    ["TopMetal1", 439.48, 261.34],
    ["TopMetal1", 439.48, 461.34],
    ["TopMetal1", 439.48, 661.34],
    ["TopMetal1", 439.48, 861.34],
    ["TopMetal1", 439.48, 1061.34],
    ["TopMetal1", 439.48, 1261.34],
    ["TopMetal1", 363.88, 61.34],
    ["TopMetal1", 363.88, 261.34],
    ["TopMetal1", 363.88, 461.34],
    ["TopMetal1", 363.88, 661.34],
    ["TopMetal1", 363.88, 861.34],
    ["TopMetal1", 363.88, 1061.34],
    ["TopMetal1", 363.88, 1261.34],
    ["TopMetal1", 288.28, 61.34],
    ["TopMetal1", 288.28, 261.34],
    ["TopMetal1", 288.28, 461.34],
    ["TopMetal1", 288.28, 661.34],
    ["TopMetal1", 288.28, 861.34],
    ["TopMetal1", 288.28, 1061.34],
    ["TopMetal1", 288.28, 1261.34],
    ["TopMetal1", 212.68, 61.34],
    ["TopMetal1", 212.68, 261.34],
    ["TopMetal1", 212.68, 461.34],
    ["TopMetal1", 212.68, 661.34],
    ["TopMetal1", 212.68, 861.34],
    ["TopMetal1", 212.68, 1061.34],
    ["TopMetal1", 212.68, 1261.34],
    ["TopMetal1", 137.08, 61.34],
    ["TopMetal1", 137.08, 261.34],
    ["TopMetal1", 137.08, 461.34],
    ["TopMetal1", 137.08, 661.34],
    ["TopMetal1", 137.08, 861.34],
    ["TopMetal1", 137.08, 1061.34],
    ["TopMetal1", 137.08, 1261.34],
    ["TopMetal1", 61.48, 61.34],
    ["TopMetal1", 61.48, 261.34],
    ["TopMetal1", 61.48, 461.34],
    ["TopMetal1", 61.48, 661.34],
    ["TopMetal1", 61.48, 861.34],
    ["TopMetal1", 61.48, 1061.34],
    ["TopMetal1", 61.48, 1261.34],
]
sources.VSS = [
    ["TopMetal1", 2064.88, 161.34],
    ["TopMetal1", 2064.88, 361.34],
    ["TopMetal1", 2064.88, 561.34],
    ["TopMetal1", 2064.88, 761.34],
    ["TopMetal1", 2064.88, 961.34],
    ["TopMetal1", 1989.28, 161.34],
    ["TopMetal1", 1989.28, 361.34],
    ["TopMetal1", 1989.28, 561.34],
    ["TopMetal1", 1989.28, 761.34],
    ["TopMetal1", 1989.28, 961.34],
    ["TopMetal1", 1913.68, 161.34],
    ["TopMetal1", 1913.68, 361.34],
    ["TopMetal1", 1913.68, 561.34],
    ["TopMetal1", 1913.68, 761.34],
    ["TopMetal1", 1913.68, 961.34],
    ["TopMetal1", 1838.08, 161.34],
    ["TopMetal1", 1838.08, 361.34],
    ["TopMetal1", 1838.08, 561.34],
    ["TopMetal1", 1838.08, 761.34],
    ["TopMetal1", 1838.08, 961.34],
    ["TopMetal1", 1838.08, 1161.34],
    ["TopMetal1", 1762.48, 161.34],
    ["TopMetal1", 1762.48, 361.34],
    ["TopMetal1", 1762.48, 561.34],
    ["TopMetal1", 1762.48, 761.34],
    ["TopMetal1", 1762.48, 961.34],
    ["TopMetal1", 1762.48, 1161.34],
    ["TopMetal1", 1686.88, 161.34],
    ["TopMetal1", 1686.88, 361.34],
    ["TopMetal1", 1686.88, 561.34],
    ["TopMetal1", 1686.88, 761.34],
    ["TopMetal1", 1686.88, 961.34],
    ["TopMetal1", 1686.88, 1161.34],
    ["TopMetal1", 1611.28, 161.34],
    ["TopMetal1", 1611.28, 361.34],
    ["TopMetal1", 1611.28, 561.34],
    ["TopMetal1", 1611.28, 761.34],
    ["TopMetal1", 1611.28, 961.34],
    ["TopMetal1", 1611.28, 1161.34],
    ["TopMetal1", 1535.68, 161.34],
    ["TopMetal1", 1535.68, 361.34],
    ["TopMetal1", 1535.68, 561.34],
    ["TopMetal1", 1535.68, 761.34],
    ["TopMetal1", 1535.68, 961.34],
    ["TopMetal1", 1535.68, 1161.34],
    ["TopMetal1", 1460.08, 161.34],
    ["TopMetal1", 1460.08, 361.34],
    ["TopMetal1", 1460.08, 561.34],
    ["TopMetal1", 1460.08, 761.34],
    ["TopMetal1", 1460.08, 961.34],
    ["TopMetal1", 1460.08, 1161.34],
    ["TopMetal1", 1384.48, 161.34],
    ["TopMetal1", 1384.48, 361.34],
    ["TopMetal1", 1384.48, 561.34],
    ["TopMetal1", 1384.48, 761.34],
    ["TopMetal1", 1384.48, 961.34],
    ["TopMetal1", 1384.48, 1161.34],
    ["TopMetal1", 1308.88, 161.34],
    ["TopMetal1", 1308.88, 361.34],
    ["TopMetal1", 1308.88, 561.34],
    ["TopMetal1", 1308.88, 761.34],
    ["TopMetal1", 1308.88, 961.34],
    ["TopMetal1", 1308.88, 1161.34],
    ["TopMetal1", 1233.28, 161.34],
    ["TopMetal1", 1233.28, 361.34],
    ["TopMetal1", 1233.28, 561.34],
    ["TopMetal1", 1233.28, 761.34],
    ["TopMetal1", 1233.28, 961.34],
    ["TopMetal1", 1233.28, 1161.34],
    ["TopMetal1", 1157.68, 161.34],
    ["TopMetal1", 1157.68, 361.34],
    ["TopMetal1", 1157.68, 561.34],
    ["TopMetal1", 1157.68, 761.34],
    ["TopMetal1", 1157.68, 961.34],
    ["TopMetal1", 1157.68, 1161.34],
    ["TopMetal1", 1082.08, 161.34],
    ["TopMetal1", 1082.08, 361.34],
    ["TopMetal1", 1082.08, 561.34],
    ["TopMetal1", 1082.08, 761.34],
    ["TopMetal1", 1082.08, 961.34],
    ["TopMetal1", 1082.08, 1161.34],
    ["TopMetal1", 1006.48, 161.34],
    ["TopMetal1", 1006.48, 361.34],
    ["TopMetal1", 1006.48, 561.34],
    ["TopMetal1", 1006.48, 761.34],
    ["TopMetal1", 1006.48, 961.34],
    ["TopMetal1", 1006.48, 1161.34],
    ["TopMetal1", 930.88, 161.34],
    ["TopMetal1", 930.88, 361.34],
    ["TopMetal1", 930.88, 561.34],
    ["TopMetal1", 930.88, 761.34],
    ["TopMetal1", 930.88, 961.34],
    ["TopMetal1", 930.88, 1161.34],
    ["TopMetal1", 855.28, 161.34],
    ["TopMetal1", 855.28, 361.34],
    ["TopMetal1", 855.28, 561.34],
    ["TopMetal1", 855.28, 761.34],
    ["TopMetal1", 855.28, 961.34],
    ["TopMetal1", 855.28, 1161.34],
    ["TopMetal1", 779.68, 161.34],
    ["TopMetal1", 779.68, 361.34],
    ["TopMetal1", 779.68, 561.34],
    ["TopMetal1", 779.68, 761.34],
    ["TopMetal1", 779.68, 961.34],
    ["TopMetal1", 779.68, 1161.34],
    ["TopMetal1", 704.08, 161.34],
    ["TopMetal1", 704.08, 361.34],
    ["TopMetal1", 704.08, 561.34],
    ["TopMetal1", 704.08, 761.34],
    ["TopMetal1", 704.08, 961.34],
    ["TopMetal1", 704.08, 1161.34],
    ["TopMetal1", 628.48, 161.34],
    ["TopMetal1", 628.48, 361.34],
    ["TopMetal1", 628.48, 561.34],
    ["TopMetal1", 628.48, 761.34],
    ["TopMetal1", 628.48, 961.34],
    ["TopMetal1", 628.48, 1161.34],
    ["TopMetal1", 552.88, 161.34],
    ["TopMetal1", 552.88, 361.34],
    ["TopMetal1", 552.88, 561.34],
    ["TopMetal1", 552.88, 761.34],
    ["TopMetal1", 552.88, 961.34],
    ["TopMetal1", 552.88, 1161.34],
    ["TopMetal1", 477.28, 161.34],
    ["TopMetal1", 477.28, 361.34],
    ["TopMetal1", 477.28, 561.34],
    ["TopMetal1", 477.28, 761.34],
    ["TopMetal1", 477.28, 961.34],
    ["TopMetal1", 477.28, 1161.34],
    ["TopMetal1", 401.68, 161.34],
    ["TopMetal1", 401.68, 361.34],
    ["TopMetal1", 401.68, 561.34],
    ["TopMetal1", 401.68, 761.34],
    ["TopMetal1", 401.68, 961.34],
    ["TopMetal1", 401.68, 1161.34],
    ["TopMetal1", 326.08, 161.34],
    ["TopMetal1", 326.08, 361.34],
    ["TopMetal1", 326.08, 561.34],
    ["TopMetal1", 326.08, 761.34],
    ["TopMetal1", 326.08, 961.34],
    ["TopMetal1", 326.08, 1161.34],
    ["TopMetal1", 250.48, 161.34],
    ["TopMetal1", 250.48, 361.34],
    ["TopMetal1", 250.48, 561.34],
    ["TopMetal1", 250.48, 761.34],
    ["TopMetal1", 250.48, 961.34],
    ["TopMetal1", 250.48, 1161.34],
    ["TopMetal1", 174.88, 161.34],
    ["TopMetal1", 174.88, 361.34],
    ["TopMetal1", 174.88, 561.34],
    ["TopMetal1", 174.88, 761.34],
    ["TopMetal1", 174.88, 961.34],
    ["TopMetal1", 174.88, 1161.34],
    ["TopMetal1", 99.28, 161.34],
    ["TopMetal1", 99.28, 361.34],
    ["TopMetal1", 99.28, 561.34],
    ["TopMetal1", 99.28, 761.34],
    ["TopMetal1", 99.28, 961.34],
    ["TopMetal1", 99.28, 1161.34],
    ["TopMetal1", 23.68, 161.34],
    ["TopMetal1", 23.68, 361.34],
    ["TopMetal1", 23.68, 561.34],
    ["TopMetal1", 23.68, 761.34],
    ["TopMetal1", 23.68, 961.34],
    ["TopMetal1", 23.68, 1161.34],
]
