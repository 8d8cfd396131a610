kind = "block"
kit = "asap7"

# twice the planned 49,000 cells of the base revision
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west: packet buffer read request and return
[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["rdret_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# east: cells out and credit return
[[timing.port]]
name = ["cout_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

# north: descriptors and handle release
[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
output_ns = [0.0, 0.385]

# south: AHB-Lite on the fabric clock
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# south: scan, held by case analysis in func
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained rate: one read and one cell out per core cycle
[[goal]]
figure = "bench_reads_per_kcycle"
min = 990

[[goal]]
figure = "bench_cells_out_per_kcycle"
min = 990

# read return to cell out, next in order, no contention
[[goal]]
figure = "bench_return_to_out_cycles"
max = 6

# outline frozen at the base revision's RTL freeze, 209.52 x 104.76 um, held by both revisions
[[goal]]
figure = "die_area_um2"
max = 21950
