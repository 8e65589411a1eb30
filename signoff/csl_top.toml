# Greenfinch-CSL top level
include = ["signoff/csl_top.limits.toml", "signoff/csl_top.bumps.toml"]
design = "designs/csl_top.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/csl_top/1_synth.v"
odb = "build/csl_top/final.odb"
gds = "build/csl_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csl_top_shift.sdc"]

# Visibility banks and material lists: the project's own behavioural models.
# The typical corner, which power uses, reads a copy of each kit view
# without internal and leakage power (make top-macro-views), so that the
# limits' macro_mw is each macro's whole power. Its timing is the kit's.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib", typical = "build/macro_views/fakeram_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib" }

# The shading tile, hardened at its own level. Its whole signoff run (make
# tile-signoff) is the one whose drc and lvs the top's decks take for its GDS,
# and each copy draws that run's power, so no macro_mw is given for it.
[[macro]]
name = "csl_tile"
lef = "build/csl_tile/csl_tile.lef"
gds = "build/csl_tile/final.gds"
report = "build/signoff-runs/tile-full/report.json"
lib = { slow = "build/csl_tile/csl_tile_ss.lib", typical = "build/csl_tile/csl_tile_tt.lib", fast = "build/csl_tile/csl_tile_ff.lib" }

# Scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports with outputs tied low"

# Tile chain inputs carry data only in the shift mode. In the functional
# mode the SDC checks no setup from them, so the search takes them as
# asynchronous inputs into the tiles.
[[crossing]]
scheme = "other"
from = ["scan_tile_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 each tile chain input reaches only the scan input of its first flop, which takes its functional input; the tile's own crossing search, which sees those flops, finds no crossing there"

# Byte address bits below the word are not decoded
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words; byte offsets within a word are ignored as the interface specification states"

# AXI4-Lite responses are OKAY or SLVERR only
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "bit 0 of every response is 0, since the block answers OKAY (0) or SLVERR (2) only, as the interface specification states"
