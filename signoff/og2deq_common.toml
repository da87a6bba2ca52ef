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

# register port bits that no register holds
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "addresses are of 32-bit words, so cfg_addr[1:0] is ignored, and the widest register field written is 11 bits (CTRL), so cfg_wdata[31:11] is ignored as the interface document states"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# release 1.2 changes undone
[[fault]]
patch = "tests/faults/llr_minus32.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_revision1.patch"
fails = "bench"
