include = ["signoff/sra.limits.toml", "flow/power_sources.toml"]
# A whole run of about 230,000 cells outlasts the default time-outs. The timing audit searches from
# each port in turn: 122 minutes per mode in the whole run at commit 0c0d8ce, but 173 minutes and not
# yet done in the run at commit 0e3efc5, in which every tool took about 1.9 times as long
# (runs/signoff_whole.rst). Five times the default, 300 minutes per tool, leaves room for that.
patience = 5
design = "design.json"

[files]
synth = "build/synth/sra.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sram_fault.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_fault.sv", "tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sra_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["desc_tdata[0]", "desc_tdata[1]", "desc_tdata[2]", "desc_tdata[3]", "desc_tdata[4]", "desc_tdata[5]", "desc_tdata[6]", "desc_tdata[7]", "desc_tdata[8]", "desc_tdata[9]", "desc_tdata[10]", "desc_tdata[11]", "desc_tdata[12]", "desc_tdata[13]", "desc_tdata[14]", "desc_tdata[15]", "desc_tdata[16]", "desc_tdata[17]", "desc_tdata[18]", "desc_tdata[19]", "desc_tdata[20]", "desc_tdata[21]", "desc_tdata[22]", "desc_tdata[23]", "desc_tdata[24]", "desc_tdata[25]", "desc_tdata[26]", "desc_tdata[27]", "desc_tdata[28]", "desc_tdata[29]", "desc_tdata[30]", "desc_tdata[31]", "desc_tdata[32]", "desc_tdata[33]", "desc_tdata[34]", "desc_tdata[35]", "desc_tdata[36]", "desc_tdata[37]", "desc_tdata[38]", "desc_tdata[39]", "desc_tdata[40]", "desc_tdata[41]", "desc_tdata[42]", "desc_tdata[43]", "desc_tdata[44]", "desc_tdata[45]", "desc_tdata[46]", "desc_tdata[47]"]
reason = "descriptor bits 47 to 0 are reserved, written as zero and ignored (specification, vertex descriptor table)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a writable field above bit 7, and writes are full words (interface manual, registers)"

[[allow]]
what = "unread_input"
names = ["csr_wstrb"]
reason = "write strobes are ignored and every write is a full word (interface manual, registers)"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp"]
reason = "the register slave answers OKAY or SLVERR on writes and OKAY on reads, so those bits never rise"

# Power is taken at the peak case's spill windows, where returning compactions fill the free
# chunk slots of line-rate input. Full-access macro estimates of the specification are added to
# each instance.
[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x128 = 5.0

[[retimed]]
registers = ["u_spill_manager.head_pair_q*"]
reason = "synthesis moved twelve bits of the spill manager's head pair into the two entries of its pair queue, whose names the netlist keeps; the routed netlist is proved equal to the RTL by equivalence checking with scan_en held low (make equiv-final, in CI)"

# the spill manager's landing FIFO at half its depth keeps the function but not the workload's line
# rate, which the bench holds to 7.99 records per cycle
[[fault]]
patch = "tests/faults/landing_fifo_half.patch"
fails = "bench:run/test=workload"

# with one compaction in flight the returns fill only every other free chunk slot of the peak case,
# which the bench holds to a share of 0.75
[[fault]]
patch = "tests/faults/one_compaction_in_flight.patch"
fails = "bench:run/test=peak"

# a descriptor ingress that never drops the beats of a batch that the memory BIST run drops keeps
# waiting for a table buffer with the descriptors two batches ahead, so the run never starts, which
# the bench holds to a bound in the bist_drop scenes at the end of the csr_bist run
[[fault]]
patch = "tests/faults/bist_no_drop.patch"
fails = "bench:run/test=csr_bist"
