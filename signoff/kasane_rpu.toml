# Kasane-RPU conformal symbology renderer: implementation settings

include = "signoff/kasane_rpu.limits.toml"
design  = "design.json"

[files]
synth = "build/kasane_rpu/synth/kasane_rpu.v"
def   = "build/kasane_rpu/final.def"
gds   = "build/kasane_rpu/final.gds"

# Modes, the main one first
[[mode]]
name = "func_aged"
sdc  = ["constraints/modes/func_aged.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/modes/func_fresh.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/modes/shift_aged.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/modes/shift_fresh.sdc"]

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

# Sensor-link FIFO pointers and the sensor-side state behind link_clear
[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_link.u_fifo.wr_gray", "u_sensor_link.u_fifo.rd_gray", "u_sensor_link.sns_up"]
reason = "Gray-coded FIFO pointers, one bit changes per step; sns_up is a level"

# Sensor-link FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_sensor_link.u_fifo.g_entry*"]
reason = "a word is read only once the synchronized write pointer shows it written"

# Resets in the functional modes
[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "sns_rst_n"]
modes  = ["func_aged", "func_fresh"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

# Resets in the shift modes
[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "sns_rst_n"]
modes  = ["shift_aged", "shift_fresh"]
reason = "test_mode passes the reset ports straight through the reset synchronizers"
