# Semeru-JTG sign-off settings that every revision shares

# SRAM macros, all seven of the kit's dual-port 512x32
# The layout reads a run-time copy of the kit's LEF that gives every input
# pin a gate area of 0.06 um2, which the kit's LEF lacks.
# The testbench's own model returns a garbled word to a port 1 read of the
# word that port 0 writes in the same cycle, where the kit's returns the old
# or the new data depending on the simulator's order.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/semeru_jtg/$variant/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_macro.v"]

# SRAM input pins carry a 0.04 ns slew limit in the macro's view
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the macro view limits input slew to 0.04 ns, which no kit cell meets; the constraints hold these pins to the design-wide 1.5 ns and give the macro clock pins 0.27 ns of setup and 0.50 ns of hold margin, which a circuit simulation of the macro input flops finds enough for slews up to 1.5 ns (integration notes, section SRAM input timing)"

# Crossings
# Each reset is sampled by its own clock for assertion and release.
[[crossing]]
scheme = "reset"
from = ["line_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset enters its domain only through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["line_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives each domain's reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray_q", "u_cmd_fifo.rd_gray_q", "u_rsp_fifo.wr_gray_q", "u_rsp_fifo.rd_gray_q"]
stages = 4
reason = "Gray-coded FIFO pointers change one bit per step, and their four stages put them behind the link flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_up_q", "u_cmd_fifo.rd_up_q", "u_rsp_fifo.wr_up_q", "u_rsp_fifo.rd_up_q"]
reason = "link flags are levels that stay put for at least 16 cycles of either clock"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_memory[*].word_q", "u_rsp_fifo.g_memory[*].word_q"]
reason = "a FIFO word is read only after the synchronized Gray pointer shows it written"

# Scan, added by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode low"

# Scan ports in functional mode, and every port in shift, from the plan's
# Modes section: 20% of the period, against the mean clock arrival
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
