source flow/top/libraries.tcl
read_db $build/6_detail_place.odb
write_def $build/6_detail_place.def
