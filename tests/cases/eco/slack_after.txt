u_point_path/capture_forced/D 1.100 -0.020
pt_tdata[62] 2.000 0.190
