patience = 4

[files]
synth = "build/eco/metal_revision_3/1_synth.v"
def = "build/eco/metal_revision_3/6_final.def"
gds = "build/eco/metal_revision_3/6_final.gds"

# METAL-ONLY CHANGE
# Against the released chip's final DEF: the same cells in the same places, fill included, the same
# ports, pins and outline, and the top metals of the supply grid untouched. Only wires, vias and fill on
# Metal1 to Metal5 may change. The clock tree keeps its cells and places. It gains three sinks, the
# spare flops of islands 009, 021 and 024. The first is clocked from clkbuf_leaf_78__00571_, which
# drove no sink in release 1.4 and so joins the traced tree with it.
[frozen]
start = "build/lrp_chip/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_009_flop", "clkbuf_leaf_78__00571_", "spare_021_flop", "spare_024_flop"]
reason = "metal revision 3 adds the counters' clear on 17 spare cells and the weight SRAM's clocked reset on 14, and sets chip metal revision bits 0 and 1, in metal alone. The clear's spare flop and the two synchronizer flops join the CLK tree as sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the mapping's 110 nets, and the metal fill round their new wires, which counts as one
[[goal]]
figure = "nets_rerouted"
max = 111

# CORNERS
# The pad cells' Liberty at the supplies that match each core corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "lrp_ptmon"
lef = "views/lrp_ptmon.lef"
lib = { slow = "views/lrp_ptmon_slow.lib", typical = "views/lrp_ptmon_typ.lib", fast = "views/lrp_ptmon_fast.lib" }
model = ["views/lrp_ptmon_model.v"]

# PADS
[[timing.analog_port]]
name = ["MON_A", "MON_B"]
reason = "the monitor's analog pins go straight to their pads"

[[timing.macro_pin]]
name = ["u_pad_RES_*/pad", "u_pad_IRQ/pad", "u_pad_SPI_MISO/pad"]
reason = "the output pads' Liberty capacitance limit lies below the board's 10 pF, which their delay tables cover"

[[inserted]]
hold = { SCAN_EN = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ts_fifo.write_gray", "u_core.u_ts_fifo.read_gray", "u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.ack_toggle"]
reason = "Gray-coded FIFO pointers and the SPI request and acknowledge toggles, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.spi_lock"]
to = ["u_core.u_spi_slave.u_lock_sync.stage*"]
reason = "the SPI lock, set by RST_N and cleared in CLK, through a two-flop synchronizer on SCLK that every frame resets; its output is taken once a frame, on the 7th edge"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
to = ["u_core.u_clk_reset_sync.stage*", "u_core.u_ts_reset_sync.stage*", "u_core.u_spi_slave.u_ack_sync.stage*", "u_core.u_spi_slave.u_lock_sync.stage*"]
modes = ["func"]
reason = "the board's reset, asserted asynchronously and released through a two-flop synchronizer in the CLK and TS_CLK domains, whose test-mode bypass is a kit multiplexer that TEST_MODE holds off. It also clears the acknowledge and lock synchronizers on SCLK"

# The weight SRAM's registers are cleared from spare_024_flop, which takes RST_N through spare_021_flop
# with no asynchronous clear.
[[crossing]]
scheme = "synchroniser"
from = ["RST_N"]
to = ["spare_021_flop"]
modes = ["func"]
reason = "the board's reset as data into the two spare flops that synchronize it for the weight SRAM's registers, so that their clear asserts and releases on a CLK edge. In the test modes the bypass multiplexer takes the CLK domain's reset instead"

# SCLK runs only during frames, so no synchronizer can release the SPI registers. RST_N clears them
# directly, and SPI_CS_N clears the shift state between frames.
[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.read_frame", "u_core.u_spi_slave.miso_shift", "u_core.u_spi_slave.frame_enable", "u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
modes = ["func"]
reason = "RST_N asserts asynchronously, and its release meets an SCLK edge only in a frame in progress. spi_lock is then set until SPI_CS_N has been high, so frame_enable and the held request have their reset value at D, and the shift state reaches the request and SPI_MISO only through frame_enable. The bench checks such frames in the runs resets (RST_N released mid-frame) and spi_lock_window (frames in progress when RST_N rises)"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_reset_sync.stage2"]
reason = "the CLK domain's reset release, synchronized into TS_CLK so the FIFO's write side waits for its read side"

[[crossing]]
scheme = "synchroniser"
from = ["SPI_CS_N"]
to = ["u_core.u_spi_slave.u_cs_n_sync.stage*"]
reason = "SPI_CS_N is synchronized into CLK for the lock's release"

[[crossing]]
scheme = "reset"
from = ["SPI_CS_N"]
to = ["u_core.u_spi_slave.u_lock_sync.stage*"]
modes = ["func"]
reason = "SPI_CS_N clears the lock synchronizer between frames, so that every frame takes spi_lock afresh"

[[crossing]]
scheme = "other"
from = ["SPI_CS_N"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.read_frame", "u_core.u_spi_slave.miso_shift", "u_core.u_spi_slave.frame_enable"]
modes = ["func"]
reason = "SPI_CS_N holds the SPI shift state in reset between frames. The master makes its falling edge with SCLK low, and the release is timed as recovery against the next SCLK rising edge from the port's input delay. Its rising edge follows the last SCLK falling edge, which the bench's spi_edge run sweeps from 0 to 19 ns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ts_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_data", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_write"]
reason = "held from the request toggle until its acknowledge, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_hold"]
reason = "read data held until the next request, and loaded into the shift register a turnaround byte after the acknowledge"

[[crossing]]
scheme = "static"
from = ["u_lanes.metal_revision"]
to = ["u_core.u_reg_file.host_read_data"]
reason = "the partition's metal revision, driven inside it by tie cells, so it never changes while the chip runs"

# PLATFORM
# The kit's cells with its I/O cells, whose LEF the pad ring needs, and the flow platform's bond pad
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70_model.v"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan bit for half a cycle where a chain changes clock domain"
