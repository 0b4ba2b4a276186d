include = "signoff/pixel_aggregator.limits.toml"
design = "design.json"

# The kit's DRC and the gate-level runs on a 2.55 mm die with 83,000 cells
# take several times a small block's time.
patience = 3

[files]
synth = "build/pixel_aggregator/1_synth.v"
odb = "build/pixel_aggregator/9_final.odb"
gds = "build/pixel_aggregator/9_final.gds"

# RELEASE GOALS
# The back end's own margins, above the specification's limits: setup slack
# at slow and hold slack at fast on sign-off's own extraction.
[[goal]]
figure = "setup_margin_ns"
value = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_margin_ns"
value = "hold_slack_ns"
min = 0.03

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
# Kit corners, each with the pad ring's Liberty view from the flow's platform
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# PAD LIMITS
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_frame/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad"]
reason = "The 10 pF board load is above the output pads' Liberty capacitance and transition limits, but inside their delay tables, so these pins are held to the limits in the SDC."

# LINK LANE OFFSETS
[[timing.offset]]
name = ["u_core.u_output_link.rise_stage*", "u_core.u_output_link.fall_stage*"]
reason = "The output link's DDR registers are clocked apart on purpose: delay cells in front of their clock pins (the clock stage's link lane offsets) move margin between each lane's two output checks of one edge, because the out_clk pad rises later than it falls. Their output window is judged by output_setup and output_hold against out_clk."

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "The SPI shift logic and holding registers take rst_n without a synchronizer, since spi_sclk runs only during transfers and no transfer overlaps the release of the chip reset."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Board reset, asserted asynchronously and released through a two-flop chain in each domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In scan shift every register takes its reset straight from the pin, which the tester holds inactive while shifting."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.fe_soft_reset", "u_core.u_resets.fe_chain"]
reason = "Front-end soft reset into the front-end domain, and the front-end reset state back to the status register."

# FRONT-END PORTS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_ingress.packet_count_gray", "u_core.g_port[*].u_ingress.read_position_gray", "u_core.g_port[*].u_ingress.read_position"]
reason = "Gray-coded count of published packets and byte read position. The top bit of the binary read position equals that of its Gray code, and synthesis keeps one register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_ingress.core_open", "u_core.g_port[*].u_ingress.u_core_open_sync.second_stage", "u_core.g_port[*].u_ingress.fe_running"]
reason = "Open and running levels of the two FIFO sides, each held until the other side has seen it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_ingress.drop_toggle", "u_core.g_port[*].u_ingress.framing_toggle"]
reason = "Drop and framing-error events, one toggle each, at most one every packet."

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_ingress.storage_row[*].entry"]
reason = "FIFO bytes, written no later than the packet count that publishes them; the count passes two synchronizer stages and a register before a byte is read."

# OUTPUT LINK
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_output_link.write_gray", "u_core.u_output_link.read_gray"]
reason = "Gray-coded write and read pointers of the point FIFO."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_output_link.core_open", "u_core.u_output_link.u_core_open_sync.second_stage"]
reason = "Open levels of the two FIFO sides, each held until the other side has seen it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_output_link.storage_entry[*].point"]
reason = "FIFO points, written on the core edge that advances the write pointer and read only once that pointer has passed its synchronizer."

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle"]
reason = "Request toggle, one flip per SPI frame."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_data"]
reason = "Holding registers, stable from their toggle until the next frame, copied by the core on a clock gate that the synchronized toggle opens."

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.response_data"]
reason = "Response register, loaded a few core cycles after a read request and taken into the MISO shift register eight SPI periods after that request."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Flip-flops are swapped for scan flip-flops and stitched into chains after synthesis. The chains enter on the front-end data pads and leave on the output data pads through muxes that test_mode selects."

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "Lockup latches, open while the launching clock is low, where a scan chain passes from one clock tree or edge to another."
