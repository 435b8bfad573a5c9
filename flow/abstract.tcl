source flow/common.tcl
source flow/corners.tcl

read_db $build_dir/6_final.odb

# occupied layers are not bloated, so the M7 bands show free over the block
write_abstract_lef $build_dir/6_final.lef
