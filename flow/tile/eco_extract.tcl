# Tile parasitics for the ECO
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports
read_corner slow
read_db $out/8_route.odb
source $platform_dir/setRC.tcl

# Extract in a run of its own, since extraction rewrites the wires of the
# database it reads (on the routed tile, 6.4 million wire items became 1.1
# million) and the ECO writes its database back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/eco_before.spef
puts "eco_extract: wrote $out/reports/eco_before.spef"
