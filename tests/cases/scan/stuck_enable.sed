# Scan enable of f51 tied low
/ f51 /s/\.SE(scan_en)/.SE(zero)/
