include = "signoff/rotuma_crf.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rotuma_crf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotuma_crf.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after placement, and functional mode holds both test inputs low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification ignores PPROT and the byte offset within a register"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["*apb_request"]
reason = "APB request level, taken into clk by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*core_ack"]
reason = "core acknowledge level, taken back into apb_clk by a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*held_write", "*held_addr", "*held_wdata", "*held_wstrb"]
reason = "the APB side holds the request still from before it raises the request until the acknowledge has fallen, and the core copies it once under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["*response_rdata", "*response_error"]
reason = "the core holds its response still while the acknowledge is high, and the APB side loads it under the synchronised acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin enters through three-flop synchronisers on the clocks it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode hands the raw resets to the flops past the synchronisers, so the tester controls them"
