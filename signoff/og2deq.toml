include = "signoff/og2deq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/og2deq.v"
def = "build/final/og2deq.def"
gds = "build/final/og2deq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_rd_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_rd_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so each reset port acts directly on the registers of its domain"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = [
    "u_regs.u_cfg.settings_req", "u_regs.u_settings.settings_ack",
    "u_regs.u_settings.reload_req", "u_regs.u_cfg.reload_ack",
    "u_regs.u_cfg.command_req", "u_regs.u_command.command_ack",
    "u_regs.u_cfg.status_req", "u_regs.u_status.status_ack",
]
reason = "level requests and acknowledges of the settings, reload, command and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg.settings_hold", "u_regs.u_cfg.command_hold"]
reason = "holding registers in clk_cfg that change only while no request or acknowledge is raised, loaded into clk_rd under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.status_hold"]
reason = "status holding register in clk_rd that changes only at a new request, read into clk_cfg under the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
