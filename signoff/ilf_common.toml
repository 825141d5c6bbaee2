# The parts of the sign-off configuration that both speed grades share: the
# layout's files, the power runs and the ports, memories, crossings and inputs
# that the specification leaves to the project. signoff/ilf.toml (1.5 GHz) and
# signoff/ilf_fast.toml (1.7 GHz) include it beside their grade's limits.

[power]
workload = "$workload"
# the sustained part of each run, after the ring has configured the block
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[files]
synth = "build/ilf/1_synth.v"
def = "build/ilf/6_final.def"
gds = "build/ilf/6_final.gds"

# ports that the specification leaves to the project
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 10

# shift budgets: the wide interfaces keep their functional ones, and scan has 4 ns
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "par_*"
modes = ["shift"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# the kit's models OR the write data into the array; ours write it
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into eight chains after the first placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters a three-stage synchronizer in each domain that it resets"

# ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_config.u_ring_node.request"]
reason = "four-phase request, synchronized by u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_config.u_config.acknowledge"]
reason = "four-phase acknowledge, synchronized by u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_config.u_ring_node.request_address", "u_ring_config.u_ring_node.request_data", "u_ring_config.u_ring_node.request_write", "u_ring_config.u_config.response_status", "u_ring_config.u_config.response_data"]
reason = "address, data and direction are held while the request is high, and the status and read data while the acknowledge is high"

# the parameter word's reserved bits and the QP bits below the band are part of the interface
[[allow]]
what = "unread_input"
names = ["par_data[0]", "par_data[1]", "par_data[2]", "par_data[44]", "par_data[45]", "par_data[46]", "par_data[47]", "par_data[48]", "par_data[49]", "par_data[50]", "par_data[51]", "par_data[52]", "par_data[53]", "par_data[54]", "par_data[55]", "par_data[56]", "par_data[57]", "par_data[58]", "par_data[59]", "par_data[60]", "par_data[61]", "par_data[62]", "par_data[63]"]
reason = "the bilateral weights use only the QP band (QP >> 3), and bits 63:44 of the parameter word are reserved"

