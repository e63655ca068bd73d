include = ["signoff/ofdr_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/sky130hd/ofdr_engine/base/1_2_yosys.v"
odb = "$flow/results/sky130hd/ofdr_engine/base/6_final.odb"
gds = "$flow/results/sky130hd/ofdr_engine/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ofdr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ofdr_engine.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asserted at once and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its port straight to its domain, and the tester holds every reset inactive over the shift"

# sample crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_*", "u_ingress.cleared", "u_ingress.run"]
reason = "the Gray-coded FIFO write pointer (its top bit shares a net with the write address) and the sample side's link state, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.closed"]
reason = "the core side's closed flag of the sample link, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.fifo"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request"]
reason = "the ring side's access request, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.ack", "u_config_cdc.live"]
reason = "the core side's acknowledge and live flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_write", "u_config_cdc.held_addr", "u_config_cdc.held_wdata"]
reason = "the access held on the ring side, taken by the core only in the cycle that the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["answer_rdata", "answer_status"]
reason = "the answer held on the core side, taken by the ring node only while the synchronized acknowledge is high"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL leaves scan_in unread and ties scan_out low"

# SRAM pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits its address inputs of both ports and its write-mask inputs to 0.04 ns, which no kit cell meets over a routed net; sign-off holds them to the constraints' 1.0 ns data limit, and make sram-pin-slew to the view's default of 0.5 ns at every corner and mode"

# power recovery target of release 1.2, on the workload at tt_025C_1v80
[[goal]]
figure = "power_mw"
max = 98.0
