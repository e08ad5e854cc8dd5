include = "signoff/iommu_slice_1000.limits.toml"

# The grade with ENGINE_BLOCK: the grade's RTL with the change's patch (eco/engine_block/,
# make change), laid out by the grade's flow and described with the grade's clock by
# make GRADE=1000 VARIANT=block design
design = "$flow/design.json"

# The build folder, the grade's routed database ($base), whose die and pins this one keeps,
# and the updated kit (make kit-update)
[vars]
flow = "build/grade_1000_block"
base = "build/grade_1000"
kit = "build/kit_update"
libs = "build/kit_update/lib"

[files]
synth = "$flow/synth/iommu_slice.v"
def = "$flow/6_final.def"
gds = "$flow/final.gds"

# The same die and the same pins as the grade, so that either can take the other's place
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade with ENGINE_BLOCK takes the grade's place in the SoC, with its die and pins"

# Corners of the updated kit, in the three flavours that the grade uses: Liberty without the
# withdrawn cells, extraction rules with 12% more capacitance on M2 to M7
[[corner]]
name = "SS"
lib = [
    "$libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
    "$libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
    "$libs/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$libs/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$libs/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "$libs/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iommu_slice_1000.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_slice_1000.shift.sdc"]

# SRAM macros, with models whose ports match their LEF
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "page-table reads are 8-byte aligned, so the low address bits are always 0"

[[allow]]
what = "constant_output"
names = [
    "eng_tcpl_data[43]", "eng_tcpl_data[44]", "eng_tcpl_data[45]", "eng_tcpl_data[46]", "eng_tcpl_data[47]",
    "eng_tcpl_data[48]", "eng_tcpl_data[49]", "eng_tcpl_data[50]", "eng_tcpl_data[51]", "eng_tcpl_data[52]",
    "eng_tcpl_data[53]", "eng_tcpl_data[54]", "eng_tcpl_data[55]", "eng_tcpl_data[56]", "eng_tcpl_data[57]",
    "eng_tcpl_data[58]", "eng_tcpl_data[59]", "eng_tcpl_data[60]", "eng_tcpl_data[61]", "eng_tcpl_data[62]",
    "eng_tcpl_data[63]",
]
reason = "completion bits 63 to 43 are reserved and driven 0"

[[allow]]
what = "unread_input"
names = [
    "eng_ack_data[15]", "eng_ack_data[16]", "eng_ack_data[17]", "eng_ack_data[18]", "eng_ack_data[19]",
    "hinv_data[60]", "hinv_data[61]", "hinv_data[62]", "hinv_data[63]", "axi_rdata[3]",
]
reason = "reserved fields of the acknowledgment, the host invalidation and the page-table entry are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizers are bypassed and the tester drives the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req", "u_regs.reg_ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet"]
reason = "address, write flag and data of a register request, held while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
reason = "read data, held from the acknowledge until the ring node has taken it"

# Faults in the change's logic, each planted in the patched RTL that make change writes
# (build/change/rtl), where the mutation draw puts no mutant: each must fail the patched bench
[[fault]]
name = "engine_block_checks_unjudged"
patch = "tests/cases/engine_block_faults/checks_unjudged.patch"
fails = "bench"

[[fault]]
name = "engine_block_lookups_unjudged"
patch = "tests/cases/engine_block_faults/lookups_unjudged.patch"
fails = "bench"

[[fault]]
name = "engine_block_wrong_engine"
patch = "tests/cases/engine_block_faults/wrong_engine.patch"
fails = "bench"

[[fault]]
name = "engine_block_late"
patch = "tests/cases/engine_block_faults/late.patch"
fails = "bench"

[[fault]]
name = "engine_block_old_revision"
patch = "tests/cases/engine_block_faults/old_revision.patch"
fails = "bench"

[[fault]]
name = "engine_block_unused_bits"
patch = "tests/cases/engine_block_faults/unused_bits.patch"
fails = "bench"

[[fault]]
name = "engine_block_no_reset"
patch = "tests/cases/engine_block_faults/no_reset.patch"
fails = "bench"
