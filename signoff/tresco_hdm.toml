# Tresco-HDM top level: implementation side of the sign-off configuration
include = ["signoff/tresco_hdm.limits.toml", "signoff/tresco_hdm.power.toml"]
design = "designs/tresco_hdm.json"
patience = 4

[vars]
lane_views = "build/hdm_lane/views"

[files]
synth = "build/tresco_hdm/1_synth.v"
odb = "build/tresco_hdm/6_final.odb"
gds = "build/tresco_hdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tresco_hdm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tresco_hdm/shift.sdc"]

# Ports that the specification gives no budget: clocks and resets take the link's driver, and
# the scan outputs carry nothing in func, where they get a nominal 100 ps outside; the scan
# inputs are held by case analysis in func (constraints/tresco_hdm/func.sdc)
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAM macros: the kit ships no usable model for these, so ours stand in. Their Liberty is the kit's without its
# power tables (make macro-views), since power.macro_mw gives each macro the specification's figure and sign-off
# adds that to what the Liberty states.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { typical = "build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]
lib = { typical = "build/macro_views/fakeram7_64x21.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/macro_views/fakeregfile_32x46.lib" }

# Hardened decode lane, placed four times
# CI checks the synthesized top on the placed lane's early views (-D lane_views=build/hdm_lane/views_early)
[[macro]]
name = "hdm_lane"
lef = "$lane_views/hdm_lane.lef"
gds = "build/hdm_lane/6_final.gds"
lib = { slow = "$lane_views/hdm_lane_ss.lib", typical = "$lane_views/hdm_lane_tt.lib", fast = "$lane_views/hdm_lane_ff.lib" }

# Register bits that the map leaves unused (Tresco-HDM interface, Register map: unused bits
# read 0 and are ignored on writes). Bits 27 and 30 of ID (0x48444D01) are ones, so they are not constant.
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map has a field in these bits; they read 0 except in ID, whose value has 0 there"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is 24 bits (decoder base and limit); bits above it are ignored on writes"

# Clock-domain crossings (Tresco-HDM design plan, Configuration and register port; Tresco-HDM interface, Register
# handshake). The register port in cfg_clk reaches the registers in core_clk through a request level and an
# acknowledge level, each sampled by a two-flop synchronizer in the other clock; the access fields and the reply
# are held by their sender while the level that announces them stands.
[[crossing]]
scheme = "synchroniser"
from = ["ack_level", "req_level"]
reason = "four-phase handshake levels, each into a two-flop synchronizer in the other clock (u_reg_port.u_ack_sync, u_config.u_req_sync)"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata"]
to = ["u_config.write", "u_config.addr", "u_config.wdata"]
reason = "the cfg side holds the access fields from before it raises req_level until the acknowledge has fallen; the core captures them only when its synchronized request is first seen high"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata", "ack_err"]
to = ["reg_rdata", "reg_err"]
reason = "the core holds read data and error stable from before it raises ack_level until the request has fallen, and a core reset does not change them; the error response is loaded only as the core leaves reset, with its acknowledge; the cfg side captures them only when its synchronized acknowledge is first seen high"

# Resets (Tresco-HDM design plan, Resets): asserted asynchronously, released through a two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_rst_sync_n", "u_core_reset.meta"]
reason = "core_rst_n enters only its two-flop reset synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_rst_sync_n", "u_cfg_reset.meta"]
reason = "cfg_rst_n enters only its two-flop reset synchronizer in cfg_clk"

# Slot FIFO: bit 7 of each slot is its band (Tresco-HDM design plan, Write buffer), a constant of each band's slot
# generator. Bit 18 of an entry, the second slot's band, is always loaded with 1, and synthesis replaced the four
# registers that hold it, which have no reset, by that constant. Only their power-up value differs, and an entry is
# read only after it has been written.
[[retimed]]
registers = ["u_slot_fifo.store[18]", "u_slot_fifo.store[44]", "u_slot_fifo.store[70]", "u_slot_fifo.store[96]"]
reason = "constant-input registers without reset (the second band's bit of each slot FIFO entry) replaced by the constant 1 in synthesis"

# Each lane chain runs behind core flops after placement, so a lane's scan inputs come from a core flop in the
# layout and from the scan_in ports in the synthesised netlist. The lane reads them only with scan_en high, which its
# own equiv and rtl checks show with its scan inputs free, so they are held here as scan_en is.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, the lanes' scan inputs behind core flops; the RTL declares the ports with the top's own outputs tied low"
