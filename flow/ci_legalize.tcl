# Legalized global placement for the CI checks
source flow/legalize.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/global.odb

# Legalize the test enable trees
# Their buffers stand on their loads until the legalization after repair, and the floorplan check would find one
# on a lane's pin inside its halo.
legalize -max_displacement {100 60}
write_db $out_dir/global_legal.odb
puts "ci: legalized global placement written to $out_dir/global_legal.odb"
