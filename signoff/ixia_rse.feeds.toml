# written by flow/scripts/feed_points.tcl from the floorplan grid, at a 50 um pitch for each rail
[power]
sources.VDD = [["M9", 31.860, 27.160], ["M9", 31.860, 77.160], ["M9", 31.860, 127.160], ["M9", 31.860, 177.160], ["M9", 31.860, 227.160], ["M9", 75.060, 27.160], ["M9", 75.060, 77.160], ["M9", 75.060, 127.160], ["M9", 75.060, 177.160], ["M9", 75.060, 227.160], ["M9", 129.060, 27.160], ["M9", 129.060, 77.160], ["M9", 129.060, 127.160], ["M9", 129.060, 177.160], ["M9", 129.060, 227.160], ["M9", 172.260, 27.160], ["M9", 172.260, 77.160], ["M9", 172.260, 127.160], ["M9", 172.260, 177.160], ["M9", 172.260, 227.160], ["M9", 226.260, 27.160], ["M9", 226.260, 77.160], ["M9", 226.260, 127.160], ["M9", 280.260, 27.160], ["M9", 280.260, 77.160], ["M9", 280.260, 127.160], ["M9", 323.460, 27.160], ["M9", 323.460, 77.160], ["M9", 323.460, 127.160], ["M9", 377.460, 27.160], ["M9", 377.460, 77.160], ["M9", 377.460, 127.160]]
sources.VSS = [["M9", 26.460, 27.160], ["M9", 26.460, 77.160], ["M9", 26.460, 127.160], ["M9", 26.460, 177.160], ["M9", 26.460, 227.160], ["M9", 80.460, 27.160], ["M9", 80.460, 77.160], ["M9", 80.460, 127.160], ["M9", 80.460, 177.160], ["M9", 80.460, 227.160], ["M9", 123.660, 27.160], ["M9", 123.660, 77.160], ["M9", 123.660, 127.160], ["M9", 123.660, 177.160], ["M9", 123.660, 227.160], ["M9", 177.660, 27.160], ["M9", 177.660, 77.160], ["M9", 177.660, 127.160], ["M9", 177.660, 177.160], ["M9", 177.660, 227.160], ["M9", 231.660, 27.160], ["M9", 231.660, 77.160], ["M9", 231.660, 127.160], ["M9", 274.860, 27.160], ["M9", 274.860, 77.160], ["M9", 274.860, 127.160], ["M9", 328.860, 27.160], ["M9", 328.860, 77.160], ["M9", 328.860, 127.160], ["M9", 372.060, 27.160], ["M9", 372.060, 77.160], ["M9", 372.060, 127.160]]
