# Caph-FXS release 3.0 power feed points, written by make from the floorplan stage's report

[power]
sources.VDD = [["M9", 28.660, 3.895], ["M9", 28.660, 7.895], ["M9", 21.660, 3.895], ["M9", 21.660, 7.895], ["M9", 14.660, 3.895], ["M9", 14.660, 7.895], ["M9", 28.660, 45.895], ["M9", 28.660, 49.895], ["M9", 28.660, 53.895], ["M9", 28.660, 57.895], ["M9", 21.660, 45.895], ["M9", 21.660, 49.895], ["M9", 21.660, 53.895], ["M9", 21.660, 57.895], ["M9", 14.660, 45.895], ["M9", 14.660, 49.895], ["M9", 14.660, 53.895], ["M9", 14.660, 57.895], ["M9", 28.660, 95.895], ["M9", 28.660, 99.895], ["M9", 28.660, 103.895], ["M9", 28.660, 107.895], ["M9", 21.660, 95.895], ["M9", 21.660, 99.895], ["M9", 21.660, 103.895], ["M9", 21.660, 107.895], ["M9", 14.660, 95.895], ["M9", 14.660, 99.895], ["M9", 14.660, 103.895], ["M9", 14.660, 107.895], ["M9", 77.660, 3.895], ["M9", 77.660, 7.895], ["M9", 70.660, 3.895], ["M9", 70.660, 7.895], ["M9", 63.660, 3.895], ["M9", 63.660, 7.895], ["M9", 77.660, 45.895], ["M9", 77.660, 49.895], ["M9", 77.660, 53.895], ["M9", 77.660, 57.895], ["M9", 70.660, 45.895], ["M9", 70.660, 49.895], ["M9", 70.660, 53.895], ["M9", 70.660, 57.895], ["M9", 63.660, 45.895], ["M9", 63.660, 49.895], ["M9", 63.660, 53.895], ["M9", 63.660, 57.895], ["M9", 77.660, 95.895], ["M9", 77.660, 99.895], ["M9", 77.660, 103.895], ["M9", 77.660, 107.895], ["M9", 70.660, 95.895], ["M9", 70.660, 99.895], ["M9", 70.660, 103.895], ["M9", 70.660, 107.895], ["M9", 63.660, 95.895], ["M9", 63.660, 99.895], ["M9", 63.660, 103.895], ["M9", 63.660, 107.895], ["M9", 127.718, 3.895], ["M9", 127.718, 7.895], ["M9", 120.718, 3.895], ["M9", 120.718, 7.895], ["M9", 113.718, 3.895], ["M9", 113.718, 7.895], ["M9", 127.718, 45.895], ["M9", 127.718, 49.895], ["M9", 127.718, 53.895], ["M9", 127.718, 57.895], ["M9", 120.718, 45.895], ["M9", 120.718, 49.895], ["M9", 120.718, 53.895], ["M9", 120.718, 57.895], ["M9", 113.718, 45.895], ["M9", 113.718, 49.895], ["M9", 113.718, 53.895], ["M9", 113.718, 57.895], ["M9", 127.718, 95.895], ["M9", 127.718, 99.895], ["M9", 127.718, 103.895], ["M9", 127.718, 107.895], ["M9", 120.718, 95.895], ["M9", 120.718, 99.895], ["M9", 120.718, 103.895], ["M9", 120.718, 107.895], ["M9", 113.718, 95.895], ["M9", 113.718, 99.895], ["M9", 113.718, 103.895], ["M9", 113.718, 107.895], ["M9", 162.718, 3.895], ["M9", 162.718, 7.895], ["M9", 162.718, 45.895], ["M9", 162.718, 49.895], ["M9", 162.718, 53.895], ["M9", 162.718, 57.895], ["M9", 162.718, 95.895], ["M9", 162.718, 99.895], ["M9", 162.718, 103.895], ["M9", 162.718, 107.895]]
sources.VSS = [["M9", 4.160, 20.895], ["M9", 4.160, 24.895], ["M9", 4.160, 28.895], ["M9", 4.160, 32.895], ["M9", 4.160, 70.895], ["M9", 4.160, 74.895], ["M9", 4.160, 78.895], ["M9", 4.160, 82.895], ["M9", 4.160, 120.895], ["M9", 4.160, 124.895], ["M9", 53.160, 20.895], ["M9", 53.160, 24.895], ["M9", 53.160, 28.895], ["M9", 53.160, 32.895], ["M9", 46.160, 20.895], ["M9", 46.160, 24.895], ["M9", 46.160, 28.895], ["M9", 46.160, 32.895], ["M9", 39.160, 20.895], ["M9", 39.160, 24.895], ["M9", 39.160, 28.895], ["M9", 39.160, 32.895], ["M9", 53.160, 70.895], ["M9", 53.160, 74.895], ["M9", 53.160, 78.895], ["M9", 53.160, 82.895], ["M9", 46.160, 70.895], ["M9", 46.160, 74.895], ["M9", 46.160, 78.895], ["M9", 46.160, 82.895], ["M9", 39.160, 70.895], ["M9", 39.160, 74.895], ["M9", 39.160, 78.895], ["M9", 39.160, 82.895], ["M9", 53.160, 120.895], ["M9", 53.160, 124.895], ["M9", 46.160, 120.895], ["M9", 46.160, 124.895], ["M9", 39.160, 120.895], ["M9", 39.160, 124.895], ["M9", 103.218, 20.895], ["M9", 103.218, 24.895], ["M9", 103.218, 28.895], ["M9", 103.218, 32.895], ["M9", 95.160, 20.895], ["M9", 95.160, 24.895], ["M9", 95.160, 28.895], ["M9", 95.160, 32.895], ["M9", 88.160, 20.895], ["M9", 88.160, 24.895], ["M9", 88.160, 28.895], ["M9", 88.160, 32.895], ["M9", 103.218, 70.895], ["M9", 103.218, 74.895], ["M9", 103.218, 78.895], ["M9", 103.218, 82.895], ["M9", 95.160, 70.895], ["M9", 95.160, 74.895], ["M9", 95.160, 78.895], ["M9", 95.160, 82.895], ["M9", 88.160, 70.895], ["M9", 88.160, 74.895], ["M9", 88.160, 78.895], ["M9", 88.160, 82.895], ["M9", 103.218, 120.895], ["M9", 103.218, 124.895], ["M9", 95.160, 120.895], ["M9", 95.160, 124.895], ["M9", 88.160, 120.895], ["M9", 88.160, 124.895], ["M9", 152.218, 20.895], ["M9", 152.218, 24.895], ["M9", 152.218, 28.895], ["M9", 152.218, 32.895], ["M9", 145.218, 20.895], ["M9", 145.218, 24.895], ["M9", 145.218, 28.895], ["M9", 145.218, 32.895], ["M9", 138.218, 20.895], ["M9", 138.218, 24.895], ["M9", 138.218, 28.895], ["M9", 138.218, 32.895], ["M9", 152.218, 70.895], ["M9", 152.218, 74.895], ["M9", 152.218, 78.895], ["M9", 152.218, 82.895], ["M9", 145.218, 70.895], ["M9", 145.218, 74.895], ["M9", 145.218, 78.895], ["M9", 145.218, 82.895], ["M9", 138.218, 70.895], ["M9", 138.218, 74.895], ["M9", 138.218, 78.895], ["M9", 138.218, 82.895], ["M9", 152.218, 120.895], ["M9", 152.218, 124.895], ["M9", 145.218, 120.895], ["M9", 145.218, 124.895], ["M9", 138.218, 120.895], ["M9", 138.218, 124.895]]
