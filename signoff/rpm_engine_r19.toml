# Release 1.9: the top at 1.125 GHz, release 1.8 laid out again with the AHB-Lite slave mended at
# the edges of the fabric reset, and release 1.8's slices
include = "signoff/rpm_engine.limits.toml"
design = "designs/rpm_engine_r19.json"

[files]
synth = "build/release_1.9/flow/rpm_engine/synth/synth.v"
def = "build/release_1.9/rpm_engine/final.def"
gds = "build/release_1.9/rpm_engine/final.gds"

[[macro]]
name = "fakeram_256x64"

# The kit's model of the regfile has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Inside the slice only, named at both levels
[[macro]]
name = "fakeram_256x128"

# The slice, release 1.8's, signed off by its own configuration
[[macro]]
name = "rpm_slice"
lef = "build/release_1.9/rpm_slice/views/rpm_slice.lef"
gds = "build/release_1.9/rpm_slice/final.gds"
lib = { slow = "build/release_1.9/rpm_slice/views/rpm_slice_SS.lib", typical = "build/release_1.9/rpm_slice/views/rpm_slice_TT.lib", fast = "build/release_1.9/rpm_slice/views/rpm_slice_FF.lib" }
report = "build/signoff/rpm_slice_r19/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rpm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_engine_shift.sdc"]

# Clock-domain crossings of the AHB-Lite slave and the reset synchronizers, in func. In shift the
# resets are held off by test_mode and no chain leaves its clock.
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_reg_cdc.acknowledge", "u_reg_cdc.request"]
modes = ["func"]
reason = "the core-ready level and the request and acknowledge of the register handshake, each through an rpm_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
modes = ["func"]
reason = "fab_rst_n clears its two-stage reset synchronizer asynchronously and is released on fab_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core_rst_n clears its two-stage reset synchronizer asynchronously and is released on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.request_data", "u_reg_cdc.request_write", "u_reg_cdc.request_address"]
to = ["u_reg_cdc.write_data", "u_reg_cdc.write", "u_reg_cdc.address"]
modes = ["func"]
reason = "held in fab_clk flops while the request is up, and taken on core_clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.answer"]
to = ["u_ahb_slave.hrdata"]
modes = ["func"]
reason = "read data loaded into core_clk flops at the edge that raises the acknowledge and stable from then on; the fabric side loads hrdata only after the acknowledge has passed its two fab_clk flops"

# The slave decodes a 4 KB register window, and a single-beat slave has no use for the burst,
# protection or sequential-transfer fields.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the register window is haddr[11:0]; HBURST, HPROT and the sequential bit of HTRANS carry nothing for this slave"

# Strip and push counts are given in bytes but move in whole words, so their low bits are zero.
[[allow]]
what = "constant_output"
names = ["fwd_out_strip[0]", "fwd_out_strip[1]", "rev_out_push[0]", "rev_out_push[1]", "rev_out_push[2]"]
reason = "fwd_out_strip counts 4-byte words and rev_out_push 8-byte words, shifted into byte counts"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops and the slices' chains are stitched into eight chains after global placement; the RTL ties scan_out and the slices' scan_in low, and functional mode never reads them"

# Released views: the committed copies must equal the views of the top of release 1.9 (make release-views-1.9)
[[rebuilt]]
committed = "views/release-1.9/rpm_engine.lef"
built = "build/release_1.9/rpm_engine/views/rpm_engine.lef"

[[rebuilt]]
committed = "views/release-1.9/rpm_engine_SS.lib"
built = "build/release_1.9/rpm_engine/views/rpm_engine_SS.lib"

[[rebuilt]]
committed = "views/release-1.9/rpm_engine_TT.lib"
built = "build/release_1.9/rpm_engine/views/rpm_engine_TT.lib"

[[rebuilt]]
committed = "views/release-1.9/rpm_engine_FF.lib"
built = "build/release_1.9/rpm_engine/views/rpm_engine_FF.lib"

# The ECO's own targets under one hot slice, and the storm and latency as released
[[goal]]
figure = "bench_hot_fwd_per_cycle"
min = 0.18

[[goal]]
figure = "bench_hot_rev_per_cycle"
min = 0.85

[[goal]]
figure = "bench_rev_latency_max"
max = 10

# Release 1.8's interface and outline: the top is laid out again on release 1.8's floorplan,
# so its ports, pins, pin order and outline (die and rows) stay as released.
[frozen]
start = "build/release_1.8/rpm_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.9 changes only the AHB-Lite slave's logic; the chip takes the top into release 1.8's floorplan, so its ports, pins, pin order, die and rows stay as in release 1.8"

# Design review fixes taken out of the top's RTL, in the patched copy that make writes, each caught
# by the run named
[[fault]]
patch = "tests/faults/r2_no_room.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/r4_no_abort.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/second1_tail_bytes.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=headers"

[[fault]]
patch = "tests/faults/second5_payload_reset.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/a1_held_row.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=backpressure"

# The slave without its mend: release 1.9's sources with the bench's patch alone
[[fault]]
patch = "tests/faults/ahb_reset_unmended.patch"
build = "make ahb-reset-src"
fails = "bench:run/test=fab_reset"

# The project's floorplan check on the layout of release 1.3: a wire of the top on the middle bus
# stripe of the south row's channel, and an abstract that obstructs M6 on that stripe
[[fault]]
name = "bus_wire_in_channel"
build = '''python3 -c "p = 'build/release_1.9/rpm_engine/final.def'; t = open(p).read(); i = t.index('+ ROUTED ', t.index('\nNETS ')); open(p, 'w').write(t[:i] + '+ ROUTED M6 ( 148000 48720 ) ( 154000 48720 )\n      NEW ' + t[i + 9:])"'''
command = "make check-engine-r19"
says = "FAIL bus_tracks: 1 top shapes on M6 bus stripes"
needs = ["build/release_1.9/rpm_engine/final.def", "build/release_1.9/rpm_slice/final.def",
         "build/release_1.9/rpm_engine/views/rpm_engine.lef", "build/release_1.9/rpm_slice/views/rpm_slice.lef"]

[[fault]]
name = "abstract_closes_stripe"
build = '''python3 -c "p = 'build/release_1.9/rpm_engine/views/rpm_engine.lef'; t = open(p).read(); m = 'LAYER M6 DESIGNRULEWIDTH 0.032 ;'; i = t.index(m, t.index('\n  OBS')) + len(m); open(p, 'w').write(t[:i] + '\n     RECT 0 47.711 302.67 49.759 ;' + t[i:])"'''
command = "make check-engine-r19"
says = "FAIL bus_tracks: the abstract obstructs M6 on the stripe at y 47.711"
needs = ["build/release_1.9/rpm_engine/final.def", "build/release_1.9/rpm_slice/final.def",
         "build/release_1.9/rpm_engine/views/rpm_engine.lef", "build/release_1.9/rpm_slice/views/rpm_slice.lef"]

# Bumps on a 50 um grid from (25, 25) um, VDD and VSS as a checkerboard. Each 16 um pad feeds
# the M9 straps of its net under it at three points each, as the bump map lists them. The two
# lists are generated: copied from build/rpm_engine/bumps/power_sources.toml, which the flow's
# bump stage (flow/rpm_engine/bumps.tcl, make engine-bumps) writes from the grid as built.
[power]
sources.VDD = [
  ["M9", 29.300, 21.000],
  ["M9", 29.300, 25.000],
  ["M9", 29.300, 29.000],
  ["M9", 21.300, 21.000],
  ["M9", 21.300, 25.000],
  ["M9", 21.300, 29.000],
  ["M9", 133.300, 21.000],
  ["M9", 133.300, 25.000],
  ["M9", 133.300, 29.000],
  ["M9", 125.300, 21.000],
  ["M9", 125.300, 25.000],
  ["M9", 125.300, 29.000],
  ["M9", 117.300, 21.000],
  ["M9", 117.300, 25.000],
  ["M9", 117.300, 29.000],
  ["M9", 229.300, 21.000],
  ["M9", 229.300, 25.000],
  ["M9", 229.300, 29.000],
  ["M9", 221.300, 21.000],
  ["M9", 221.300, 25.000],
  ["M9", 221.300, 29.000],
  ["M9", 77.300, 71.000],
  ["M9", 77.300, 75.000],
  ["M9", 77.300, 79.000],
  ["M9", 69.300, 71.000],
  ["M9", 69.300, 75.000],
  ["M9", 69.300, 79.000],
  ["M9", 181.300, 71.000],
  ["M9", 181.300, 75.000],
  ["M9", 181.300, 79.000],
  ["M9", 173.300, 71.000],
  ["M9", 173.300, 75.000],
  ["M9", 173.300, 79.000],
  ["M9", 277.300, 71.000],
  ["M9", 277.300, 75.000],
  ["M9", 277.300, 79.000],
  ["M9", 269.300, 71.000],
  ["M9", 269.300, 75.000],
  ["M9", 269.300, 79.000],
  ["M9", 29.300, 121.000],
  ["M9", 29.300, 125.000],
  ["M9", 29.300, 129.000],
  ["M9", 21.300, 121.000],
  ["M9", 21.300, 125.000],
  ["M9", 21.300, 129.000],
  ["M9", 133.300, 121.000],
  ["M9", 133.300, 125.000],
  ["M9", 133.300, 129.000],
  ["M9", 125.300, 121.000],
  ["M9", 125.300, 125.000],
  ["M9", 125.300, 129.000],
  ["M9", 117.300, 121.000],
  ["M9", 117.300, 125.000],
  ["M9", 117.300, 129.000],
  ["M9", 229.300, 121.000],
  ["M9", 229.300, 125.000],
  ["M9", 229.300, 129.000],
  ["M9", 221.300, 121.000],
  ["M9", 221.300, 125.000],
  ["M9", 221.300, 129.000],
  ["M9", 77.300, 171.000],
  ["M9", 77.300, 175.000],
  ["M9", 77.300, 179.000],
  ["M9", 69.300, 171.000],
  ["M9", 69.300, 175.000],
  ["M9", 69.300, 179.000],
  ["M9", 181.300, 171.000],
  ["M9", 181.300, 175.000],
  ["M9", 181.300, 179.000],
  ["M9", 173.300, 171.000],
  ["M9", 173.300, 175.000],
  ["M9", 173.300, 179.000],
  ["M9", 277.300, 171.000],
  ["M9", 277.300, 175.000],
  ["M9", 277.300, 179.000],
  ["M9", 269.300, 171.000],
  ["M9", 269.300, 175.000],
  ["M9", 269.300, 179.000],
  ["M9", 29.300, 221.000],
  ["M9", 29.300, 225.000],
  ["M9", 29.300, 229.000],
  ["M9", 21.300, 221.000],
  ["M9", 21.300, 225.000],
  ["M9", 21.300, 229.000],
  ["M9", 133.300, 221.000],
  ["M9", 133.300, 225.000],
  ["M9", 133.300, 229.000],
  ["M9", 125.300, 221.000],
  ["M9", 125.300, 225.000],
  ["M9", 125.300, 229.000],
  ["M9", 117.300, 221.000],
  ["M9", 117.300, 225.000],
  ["M9", 117.300, 229.000],
  ["M9", 229.300, 221.000],
  ["M9", 229.300, 225.000],
  ["M9", 229.300, 229.000],
  ["M9", 221.300, 221.000],
  ["M9", 221.300, 225.000],
  ["M9", 221.300, 229.000],
  ["M9", 77.300, 271.000],
  ["M9", 77.300, 275.000],
  ["M9", 77.300, 279.000],
  ["M9", 69.300, 271.000],
  ["M9", 69.300, 275.000],
  ["M9", 69.300, 279.000],
  ["M9", 181.300, 271.000],
  ["M9", 181.300, 275.000],
  ["M9", 181.300, 279.000],
  ["M9", 173.300, 271.000],
  ["M9", 173.300, 275.000],
  ["M9", 173.300, 279.000],
  ["M9", 277.300, 271.000],
  ["M9", 277.300, 275.000],
  ["M9", 277.300, 279.000],
  ["M9", 269.300, 271.000],
  ["M9", 269.300, 275.000],
  ["M9", 269.300, 279.000],
]
sources.VSS = [
  ["M9", 81.300, 21.000],
  ["M9", 81.300, 25.000],
  ["M9", 81.300, 29.000],
  ["M9", 73.300, 21.000],
  ["M9", 73.300, 25.000],
  ["M9", 73.300, 29.000],
  ["M9", 177.300, 21.000],
  ["M9", 177.300, 25.000],
  ["M9", 177.300, 29.000],
  ["M9", 169.300, 21.000],
  ["M9", 169.300, 25.000],
  ["M9", 169.300, 29.000],
  ["M9", 281.300, 21.000],
  ["M9", 281.300, 25.000],
  ["M9", 281.300, 29.000],
  ["M9", 273.300, 21.000],
  ["M9", 273.300, 25.000],
  ["M9", 273.300, 29.000],
  ["M9", 33.300, 71.000],
  ["M9", 33.300, 75.000],
  ["M9", 33.300, 79.000],
  ["M9", 25.300, 71.000],
  ["M9", 25.300, 75.000],
  ["M9", 25.300, 79.000],
  ["M9", 17.300, 71.000],
  ["M9", 17.300, 75.000],
  ["M9", 17.300, 79.000],
  ["M9", 129.300, 71.000],
  ["M9", 129.300, 75.000],
  ["M9", 129.300, 79.000],
  ["M9", 121.300, 71.000],
  ["M9", 121.300, 75.000],
  ["M9", 121.300, 79.000],
  ["M9", 233.300, 71.000],
  ["M9", 233.300, 75.000],
  ["M9", 233.300, 79.000],
  ["M9", 225.300, 71.000],
  ["M9", 225.300, 75.000],
  ["M9", 225.300, 79.000],
  ["M9", 217.300, 71.000],
  ["M9", 217.300, 75.000],
  ["M9", 217.300, 79.000],
  ["M9", 81.300, 121.000],
  ["M9", 81.300, 125.000],
  ["M9", 81.300, 129.000],
  ["M9", 73.300, 121.000],
  ["M9", 73.300, 125.000],
  ["M9", 73.300, 129.000],
  ["M9", 177.300, 121.000],
  ["M9", 177.300, 125.000],
  ["M9", 177.300, 129.000],
  ["M9", 169.300, 121.000],
  ["M9", 169.300, 125.000],
  ["M9", 169.300, 129.000],
  ["M9", 281.300, 121.000],
  ["M9", 281.300, 125.000],
  ["M9", 281.300, 129.000],
  ["M9", 273.300, 121.000],
  ["M9", 273.300, 125.000],
  ["M9", 273.300, 129.000],
  ["M9", 33.300, 171.000],
  ["M9", 33.300, 175.000],
  ["M9", 33.300, 179.000],
  ["M9", 25.300, 171.000],
  ["M9", 25.300, 175.000],
  ["M9", 25.300, 179.000],
  ["M9", 17.300, 171.000],
  ["M9", 17.300, 175.000],
  ["M9", 17.300, 179.000],
  ["M9", 129.300, 171.000],
  ["M9", 129.300, 175.000],
  ["M9", 129.300, 179.000],
  ["M9", 121.300, 171.000],
  ["M9", 121.300, 175.000],
  ["M9", 121.300, 179.000],
  ["M9", 233.300, 171.000],
  ["M9", 233.300, 175.000],
  ["M9", 233.300, 179.000],
  ["M9", 225.300, 171.000],
  ["M9", 225.300, 175.000],
  ["M9", 225.300, 179.000],
  ["M9", 217.300, 171.000],
  ["M9", 217.300, 175.000],
  ["M9", 217.300, 179.000],
  ["M9", 81.300, 221.000],
  ["M9", 81.300, 225.000],
  ["M9", 81.300, 229.000],
  ["M9", 73.300, 221.000],
  ["M9", 73.300, 225.000],
  ["M9", 73.300, 229.000],
  ["M9", 177.300, 221.000],
  ["M9", 177.300, 225.000],
  ["M9", 177.300, 229.000],
  ["M9", 169.300, 221.000],
  ["M9", 169.300, 225.000],
  ["M9", 169.300, 229.000],
  ["M9", 281.300, 221.000],
  ["M9", 281.300, 225.000],
  ["M9", 281.300, 229.000],
  ["M9", 273.300, 221.000],
  ["M9", 273.300, 225.000],
  ["M9", 273.300, 229.000],
  ["M9", 33.300, 271.000],
  ["M9", 33.300, 275.000],
  ["M9", 25.300, 271.000],
  ["M9", 25.300, 275.000],
  ["M9", 17.300, 271.000],
  ["M9", 17.300, 275.000],
  ["M9", 129.300, 271.000],
  ["M9", 129.300, 275.000],
  ["M9", 121.300, 271.000],
  ["M9", 121.300, 275.000],
  ["M9", 233.300, 271.000],
  ["M9", 233.300, 275.000],
  ["M9", 225.300, 271.000],
  ["M9", 225.300, 275.000],
  ["M9", 217.300, 271.000],
  ["M9", 217.300, 275.000],
]