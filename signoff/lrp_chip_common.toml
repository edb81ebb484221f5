# The part of the chip's sign-off configuration that both speed grades and the derivative share: the
# corners, macros, pads, crossings and structure. Each configuration includes it beside the
# specification's limits and adds its build files, its bench design, its timestamp SRAM, the
# partition's run of the same grade and its modes.
# Every time-out at four times its default, for the flat chip with its pad ring and partition. The
# mutant proofs keep their own 20 s limit at any patience (tried at 30 in runs/mutant-survivors-1.rst).
patience = 4

# BENCHES
# The capture-mode reset bench came first, while the chip's own bench was locked. The own bench now
# holds the same checks as its capture_reset run, and the release bars count it alone.
[[extra_bench]]
top = "lrp_capture_reset_tb"
files = ["tb/lrp_capture_reset_tb.sv"]
plusargs = ["+clock_stop=low", "+clock_stop=high"]
timescale = "1ns/1ps"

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
