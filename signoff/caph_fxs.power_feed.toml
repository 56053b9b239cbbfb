# Caph-FXS release 1.x power feed points

[power]
# Feed points on the M9 straps under the bump pads, as release 1.0's floorplan writes them
sources.VDD = [
  ["M9", 28.660, 3.220], ["M9", 28.660, 7.220], ["M9", 21.660, 3.220], ["M9", 21.660, 7.220],
  ["M9", 14.660, 3.220], ["M9", 14.660, 7.220], ["M9", 28.660, 45.220], ["M9", 28.660, 49.220],
  ["M9", 28.660, 53.220], ["M9", 28.660, 57.220], ["M9", 21.660, 45.220], ["M9", 21.660, 49.220],
  ["M9", 21.660, 53.220], ["M9", 21.660, 57.220], ["M9", 14.660, 45.220], ["M9", 14.660, 49.220],
  ["M9", 14.660, 53.220], ["M9", 14.660, 57.220], ["M9", 28.660, 95.220], ["M9", 28.660, 99.220],
  ["M9", 28.660, 103.220], ["M9", 28.660, 107.220], ["M9", 21.660, 95.220], ["M9", 21.660, 99.220],
  ["M9", 21.660, 103.220], ["M9", 21.660, 107.220], ["M9", 14.660, 95.220], ["M9", 14.660, 99.220],
  ["M9", 14.660, 103.220], ["M9", 14.660, 107.220], ["M9", 77.660, 3.220], ["M9", 77.660, 7.220],
  ["M9", 70.660, 3.220], ["M9", 70.660, 7.220], ["M9", 63.660, 3.220], ["M9", 63.660, 7.220],
  ["M9", 77.660, 45.220], ["M9", 77.660, 49.220], ["M9", 77.660, 53.220], ["M9", 77.660, 57.220],
  ["M9", 70.660, 45.220], ["M9", 70.660, 49.220], ["M9", 70.660, 53.220], ["M9", 70.660, 57.220],
  ["M9", 63.660, 45.220], ["M9", 63.660, 49.220], ["M9", 63.660, 53.220], ["M9", 63.660, 57.220],
  ["M9", 77.660, 95.220], ["M9", 77.660, 99.220], ["M9", 77.660, 103.220], ["M9", 77.660, 107.220],
  ["M9", 70.660, 95.220], ["M9", 70.660, 99.220], ["M9", 70.660, 103.220], ["M9", 70.660, 107.220],
  ["M9", 63.660, 95.220], ["M9", 63.660, 99.220], ["M9", 63.660, 103.220], ["M9", 63.660, 107.220],
  ["M9", 127.450, 3.220], ["M9", 127.450, 7.220], ["M9", 120.450, 3.220], ["M9", 120.450, 7.220],
  ["M9", 113.450, 3.220], ["M9", 113.450, 7.220], ["M9", 127.450, 45.220], ["M9", 127.450, 49.220],
  ["M9", 127.450, 53.220], ["M9", 127.450, 57.220], ["M9", 120.450, 45.220], ["M9", 120.450, 49.220],
  ["M9", 120.450, 53.220], ["M9", 120.450, 57.220], ["M9", 113.450, 45.220], ["M9", 113.450, 49.220],
  ["M9", 113.450, 53.220], ["M9", 113.450, 57.220], ["M9", 127.450, 95.220], ["M9", 127.450, 99.220],
  ["M9", 127.450, 103.220], ["M9", 127.450, 107.220], ["M9", 120.450, 95.220], ["M9", 120.450, 99.220],
  ["M9", 120.450, 103.220], ["M9", 120.450, 107.220], ["M9", 113.450, 95.220], ["M9", 113.450, 99.220],
  ["M9", 113.450, 103.220], ["M9", 113.450, 107.220], ["M9", 162.450, 3.220], ["M9", 162.450, 7.220],
  ["M9", 162.450, 45.220], ["M9", 162.450, 49.220], ["M9", 162.450, 53.220], ["M9", 162.450, 57.220],
  ["M9", 162.450, 95.220], ["M9", 162.450, 99.220], ["M9", 162.450, 103.220], ["M9", 162.450, 107.220],
]
sources.VSS = [
  ["M9", 4.160, 20.220], ["M9", 4.160, 24.220], ["M9", 4.160, 28.220], ["M9", 4.160, 32.220],
  ["M9", 4.160, 70.220], ["M9", 4.160, 74.220], ["M9", 4.160, 78.220], ["M9", 4.160, 82.220],
  ["M9", 4.160, 120.220], ["M9", 4.160, 124.220], ["M9", 53.160, 20.220], ["M9", 53.160, 24.220],
  ["M9", 53.160, 28.220], ["M9", 53.160, 32.220], ["M9", 46.160, 20.220], ["M9", 46.160, 24.220],
  ["M9", 46.160, 28.220], ["M9", 46.160, 32.220], ["M9", 39.160, 20.220], ["M9", 39.160, 24.220],
  ["M9", 39.160, 28.220], ["M9", 39.160, 32.220], ["M9", 53.160, 70.220], ["M9", 53.160, 74.220],
  ["M9", 53.160, 78.220], ["M9", 53.160, 82.220], ["M9", 46.160, 70.220], ["M9", 46.160, 74.220],
  ["M9", 46.160, 78.220], ["M9", 46.160, 82.220], ["M9", 39.160, 70.220], ["M9", 39.160, 74.220],
  ["M9", 39.160, 78.220], ["M9", 39.160, 82.220], ["M9", 53.160, 120.220], ["M9", 53.160, 124.220],
  ["M9", 46.160, 120.220], ["M9", 46.160, 124.220], ["M9", 39.160, 120.220], ["M9", 39.160, 124.220],
  ["M9", 102.950, 20.220], ["M9", 102.950, 24.220], ["M9", 102.950, 28.220], ["M9", 102.950, 32.220],
  ["M9", 88.160, 20.220], ["M9", 88.160, 24.220], ["M9", 88.160, 28.220], ["M9", 88.160, 32.220],
  ["M9", 102.950, 70.220], ["M9", 102.950, 74.220], ["M9", 102.950, 78.220], ["M9", 102.950, 82.220],
  ["M9", 88.160, 70.220], ["M9", 88.160, 74.220], ["M9", 88.160, 78.220], ["M9", 88.160, 82.220],
  ["M9", 102.950, 120.220], ["M9", 102.950, 124.220], ["M9", 88.160, 120.220], ["M9", 88.160, 124.220],
  ["M9", 151.950, 20.220], ["M9", 151.950, 24.220], ["M9", 151.950, 28.220], ["M9", 151.950, 32.220],
  ["M9", 144.950, 20.220], ["M9", 144.950, 24.220], ["M9", 144.950, 28.220], ["M9", 144.950, 32.220],
  ["M9", 137.950, 20.220], ["M9", 137.950, 24.220], ["M9", 137.950, 28.220], ["M9", 137.950, 32.220],
  ["M9", 151.950, 70.220], ["M9", 151.950, 74.220], ["M9", 151.950, 78.220], ["M9", 151.950, 82.220],
  ["M9", 144.950, 70.220], ["M9", 144.950, 74.220], ["M9", 144.950, 78.220], ["M9", 144.950, 82.220],
  ["M9", 137.950, 70.220], ["M9", 137.950, 74.220], ["M9", 137.950, 78.220], ["M9", 137.950, 82.220],
  ["M9", 151.950, 120.220], ["M9", 151.950, 124.220], ["M9", 144.950, 120.220], ["M9", 144.950, 124.220],
  ["M9", 137.950, 120.220], ["M9", 137.950, 124.220],
]
