# Caph-FXS release 2.0 power feed points, written by make from the floorplan stage's report

[power]
sources.VDD = [["M9", 21.660, 2.225], ["M9", 14.660, 2.225], ["M9", 7.660, 2.225], ["M9", 21.660, 40.225], ["M9", 21.660, 44.225], ["M9", 21.660, 48.225], ["M9", 21.660, 52.225], ["M9", 14.660, 40.225], ["M9", 14.660, 44.225], ["M9", 14.660, 48.225], ["M9", 14.660, 52.225], ["M9", 7.660, 40.225], ["M9", 7.660, 44.225], ["M9", 7.660, 48.225], ["M9", 7.660, 52.225], ["M9", 21.660, 90.225], ["M9", 21.660, 94.225], ["M9", 21.660, 98.225], ["M9", 21.660, 102.225], ["M9", 14.660, 90.225], ["M9", 14.660, 94.225], ["M9", 14.660, 98.225], ["M9", 14.660, 102.225], ["M9", 7.660, 90.225], ["M9", 7.660, 94.225], ["M9", 7.660, 98.225], ["M9", 7.660, 102.225], ["M9", 70.660, 2.225], ["M9", 63.660, 2.225], ["M9", 56.660, 2.225], ["M9", 70.660, 40.225], ["M9", 70.660, 44.225], ["M9", 70.660, 48.225], ["M9", 70.660, 52.225], ["M9", 63.660, 40.225], ["M9", 63.660, 44.225], ["M9", 63.660, 48.225], ["M9", 63.660, 52.225], ["M9", 56.660, 40.225], ["M9", 56.660, 44.225], ["M9", 56.660, 48.225], ["M9", 56.660, 52.225], ["M9", 70.660, 90.225], ["M9", 70.660, 94.225], ["M9", 70.660, 98.225], ["M9", 70.660, 102.225], ["M9", 63.660, 90.225], ["M9", 63.660, 94.225], ["M9", 63.660, 98.225], ["M9", 63.660, 102.225], ["M9", 56.660, 90.225], ["M9", 56.660, 94.225], ["M9", 56.660, 98.225], ["M9", 56.660, 102.225], ["M9", 118.774, 2.225], ["M9", 111.774, 2.225], ["M9", 118.774, 40.225], ["M9", 118.774, 44.225], ["M9", 118.774, 48.225], ["M9", 118.774, 52.225], ["M9", 111.774, 40.225], ["M9", 111.774, 44.225], ["M9", 111.774, 48.225], ["M9", 111.774, 52.225], ["M9", 118.774, 90.225], ["M9", 118.774, 94.225], ["M9", 118.774, 98.225], ["M9", 118.774, 102.225], ["M9", 111.774, 90.225], ["M9", 111.774, 94.225], ["M9", 111.774, 98.225], ["M9", 111.774, 102.225]]
sources.VSS = [["M9", 46.160, 15.225], ["M9", 46.160, 19.225], ["M9", 46.160, 23.225], ["M9", 46.160, 27.225], ["M9", 39.160, 15.225], ["M9", 39.160, 19.225], ["M9", 39.160, 23.225], ["M9", 39.160, 27.225], ["M9", 32.160, 15.225], ["M9", 32.160, 19.225], ["M9", 32.160, 23.225], ["M9", 32.160, 27.225], ["M9", 46.160, 65.225], ["M9", 46.160, 69.225], ["M9", 46.160, 73.225], ["M9", 46.160, 77.225], ["M9", 39.160, 65.225], ["M9", 39.160, 69.225], ["M9", 39.160, 73.225], ["M9", 39.160, 77.225], ["M9", 32.160, 65.225], ["M9", 32.160, 69.225], ["M9", 32.160, 73.225], ["M9", 32.160, 77.225], ["M9", 46.160, 115.225], ["M9", 39.160, 115.225], ["M9", 32.160, 115.225], ["M9", 94.274, 15.225], ["M9", 94.274, 19.225], ["M9", 94.274, 23.225], ["M9", 94.274, 27.225], ["M9", 81.160, 15.225], ["M9", 81.160, 19.225], ["M9", 81.160, 23.225], ["M9", 81.160, 27.225], ["M9", 94.274, 65.225], ["M9", 94.274, 69.225], ["M9", 94.274, 73.225], ["M9", 94.274, 77.225], ["M9", 81.160, 65.225], ["M9", 81.160, 69.225], ["M9", 81.160, 73.225], ["M9", 81.160, 77.225], ["M9", 94.274, 115.225], ["M9", 81.160, 115.225], ["M9", 143.274, 15.225], ["M9", 143.274, 19.225], ["M9", 143.274, 23.225], ["M9", 143.274, 27.225], ["M9", 136.274, 15.225], ["M9", 136.274, 19.225], ["M9", 136.274, 23.225], ["M9", 136.274, 27.225], ["M9", 143.274, 65.225], ["M9", 143.274, 69.225], ["M9", 143.274, 73.225], ["M9", 143.274, 77.225], ["M9", 136.274, 65.225], ["M9", 136.274, 69.225], ["M9", 136.274, 73.225], ["M9", 136.274, 77.225], ["M9", 143.274, 115.225], ["M9", 136.274, 115.225]]
