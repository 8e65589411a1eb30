# Greenfinch-CSL shading tile, hardened once and placed eight times
include = "signoff/csl_tile.limits.toml"
design = "designs/csl_tile.json"
patience = 2

[files]
synth = "build/csl_tile/1_synth.v"
odb = "build/csl_tile/final.odb"
gds = "build/csl_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csl_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csl_tile_shift.sdc"]

# Scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports with outputs tied low"

# Memories of the top, which the top's bench needs around the tile
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]
