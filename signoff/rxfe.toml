include = "signoff/rxfe.limits.toml"
design = "design.json"

# the flow's variant: base for make signoff, another for a trial (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/rxfe/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rxfe/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/rxfe/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

# The LEFs are the flow's run-time copies, which give each SRAM input a gate area (0.06 um2) that the kit's
# LEFs lack, so that antenna checks count the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[timing.macro_pin]]
name = [
  "u_ring0.u_sram/addr0[*]",
  "u_ring0.u_sram/addr1[*]",
  "u_ring0.u_sram/wmask0[*]",
  "u_ring1.u_sram/addr0[*]",
  "u_ring1.u_sram/addr1[*]",
  "u_ring1.u_sram/wmask0[*]",
  "u_taps.u_sram/addr0[*]",
  "u_taps.u_sram/addr1[*]",
  "u_taps.u_sram/wmask0[*]",
  "u_state.u_sram/addr0[*]",
  "u_state.u_sram/addr1[*]",
  "u_state.u_sram/wmask0[*]",
  "u_sym0.u_sram/addr0[*]",
  "u_sym0.u_sram/addr1[*]",
  "u_sym0.u_sram/wmask0[*]",
  "u_sym1.u_sram/addr0[*]",
  "u_sym1.u_sram/addr1[*]",
  "u_sym1.u_sram/wmask0[*]",
  "u_sym2.u_sram/addr0[*]",
  "u_sym2.u_sram/addr1[*]",
  "u_sym2.u_sram/wmask0[*]",
  "u_sym3.u_sram/addr0[*]",
  "u_sym3.u_sram/addr1[*]",
  "u_sym3.u_sram/wmask0[*]",
  "u_bank0.u_sram/addr0[*]",
  "u_bank0.u_sram/addr1[*]",
  "u_bank0.u_sram/wmask0[*]",
  "u_bank1.u_sram/addr0[*]",
  "u_bank1.u_sram/addr1[*]",
  "u_bank1.u_sram/wmask0[*]",
]
reason = "The kit's Liberty limits the SRAM address and write-mask pins to 0.04 ns of slew, which no sky130_fd_sc_hd cell meets at ss. The views' tables are flat across input slew, and the SDC holds these pins to 0.5 ns, the limit the same views give the SRAMs' other inputs."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock tree to the next, inserted with the chains after placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, which a slave that serves every transfer alike does not need"

# Crossings between hclk and the core clocks, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_level", "u_ahb.request_reset", "u_ahb.u_regs.acknowledge_level", "u_ahb.u_regs.irq_level"]
reason = "one-bit levels of the AHB request and acknowledge handshake, of the bus side's view of rst_n and of the interrupt, each into a chain of plain flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "held request: address, direction and write data are loaded before the request level toggles and stay until the acknowledge returns; the core takes them on its synchronized copy of the request level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.response_rdata"]
reason = "held response: read data stands before the acknowledge level toggles and until the next request; hclk takes it on its synchronized copy of the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and reaches the registers only through the reset synchronizers of each clock"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the bus registers take it directly; it reaches no core register"
