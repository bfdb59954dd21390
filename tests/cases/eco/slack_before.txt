u_point_path/capture_forced/D 1.200 0.150
pt_tdata[62] new new
