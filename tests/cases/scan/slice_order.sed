# Chain 6 threads u_slice0, u_slice2, u_slice1 and u_slice3
/ u_slice1 /s/\.scan_in({a7, a6,/.scan_in({a7, c6,/
/ u_slice2 /s/\.scan_in({b7, b6,/.scan_in({b7, a6,/
/ u_slice3 /s/\.scan_in({c7, c6,/.scan_in({c7, b6,/
