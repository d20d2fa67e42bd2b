# Slow and fast corners in one session, with the banks and the partition's view of each corner
source flow/ems_port/corners.tcl
foreach corner {SS FF} {
    # The banks have only a typical view, which serves both corners.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner [format $port_lib_pattern $corner]
}
