[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "evt_in_ready"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "link_out_ready"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "evt_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "link_out_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan; the RTL holds the scan ports, outputs tied low"

[power]
mode = "func"
from_ns = "full_start_ns"
to_ns = "idle_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["output_fifo.taken_gray", "output_fifo.write_gray"]
reason = "FIFO pointers in Gray code, one bit changes per step, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["output_fifo.flush_request", "output_fifo.flush_acknowledge", "output_fifo.link_request"]
reason = "single-bit levels of the FIFO flush handshake into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["ring.config_request", "ring.config_acknowledge", "ring.fetch_request", "ring.snapshot_request", "ring.snapshot_acknowledge"]
reason = "single-bit request and acknowledge levels of the register transfers into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["ring.config_data"]
reason = "configuration held stable while its request is up and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_data"]
reason = "counter snapshot held stable while its request is up and taken only after the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
reason = "outside reset pins, asserted asynchronously and released through each clock's reset synchronizer"
