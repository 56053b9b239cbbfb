# Caph-FXS release 4.0 power feed points, written by make from the floorplan stage's report

[power]
sources.VDD = [["M9", 35.660, 5.160], ["M9", 35.660, 9.160], ["M9", 35.660, 13.160], ["M9", 28.660, 5.160], ["M9", 28.660, 9.160], ["M9", 28.660, 13.160], ["M9", 21.660, 5.160], ["M9", 21.660, 9.160], ["M9", 21.660, 13.160], ["M9", 35.660, 51.160], ["M9", 35.660, 55.160], ["M9", 35.660, 59.160], ["M9", 35.660, 63.160], ["M9", 28.660, 51.160], ["M9", 28.660, 55.160], ["M9", 28.660, 59.160], ["M9", 28.660, 63.160], ["M9", 21.660, 51.160], ["M9", 21.660, 55.160], ["M9", 21.660, 59.160], ["M9", 21.660, 63.160], ["M9", 35.660, 101.160], ["M9", 35.660, 105.160], ["M9", 35.660, 109.160], ["M9", 35.660, 113.160], ["M9", 28.660, 101.160], ["M9", 28.660, 105.160], ["M9", 28.660, 109.160], ["M9", 28.660, 113.160], ["M9", 21.660, 101.160], ["M9", 21.660, 105.160], ["M9", 21.660, 109.160], ["M9", 21.660, 113.160], ["M9", 84.660, 5.160], ["M9", 84.660, 9.160], ["M9", 84.660, 13.160], ["M9", 77.660, 5.160], ["M9", 77.660, 9.160], ["M9", 77.660, 13.160], ["M9", 70.660, 5.160], ["M9", 70.660, 9.160], ["M9", 70.660, 13.160], ["M9", 84.660, 51.160], ["M9", 84.660, 55.160], ["M9", 84.660, 59.160], ["M9", 84.660, 63.160], ["M9", 77.660, 51.160], ["M9", 77.660, 55.160], ["M9", 77.660, 59.160], ["M9", 77.660, 63.160], ["M9", 70.660, 51.160], ["M9", 70.660, 55.160], ["M9", 70.660, 59.160], ["M9", 70.660, 63.160], ["M9", 84.660, 101.160], ["M9", 84.660, 105.160], ["M9", 84.660, 109.160], ["M9", 84.660, 113.160], ["M9", 77.660, 101.160], ["M9", 77.660, 105.160], ["M9", 77.660, 109.160], ["M9", 77.660, 113.160], ["M9", 70.660, 101.160], ["M9", 70.660, 105.160], ["M9", 70.660, 109.160], ["M9", 70.660, 113.160], ["M9", 136.114, 5.160], ["M9", 136.114, 9.160], ["M9", 136.114, 13.160], ["M9", 129.114, 5.160], ["M9", 129.114, 9.160], ["M9", 129.114, 13.160], ["M9", 122.114, 5.160], ["M9", 122.114, 9.160], ["M9", 122.114, 13.160], ["M9", 136.114, 51.160], ["M9", 136.114, 55.160], ["M9", 136.114, 59.160], ["M9", 136.114, 63.160], ["M9", 129.114, 51.160], ["M9", 129.114, 55.160], ["M9", 129.114, 59.160], ["M9", 129.114, 63.160], ["M9", 122.114, 51.160], ["M9", 122.114, 55.160], ["M9", 122.114, 59.160], ["M9", 122.114, 63.160], ["M9", 136.114, 101.160], ["M9", 136.114, 105.160], ["M9", 136.114, 109.160], ["M9", 136.114, 113.160], ["M9", 129.114, 101.160], ["M9", 129.114, 105.160], ["M9", 129.114, 109.160], ["M9", 129.114, 113.160], ["M9", 122.114, 101.160], ["M9", 122.114, 105.160], ["M9", 122.114, 109.160], ["M9", 122.114, 113.160], ["M9", 178.114, 5.160], ["M9", 178.114, 9.160], ["M9", 178.114, 13.160], ["M9", 171.114, 5.160], ["M9", 171.114, 9.160], ["M9", 171.114, 13.160], ["M9", 178.114, 51.160], ["M9", 178.114, 55.160], ["M9", 178.114, 59.160], ["M9", 178.114, 63.160], ["M9", 171.114, 51.160], ["M9", 171.114, 55.160], ["M9", 171.114, 59.160], ["M9", 171.114, 63.160], ["M9", 178.114, 101.160], ["M9", 178.114, 105.160], ["M9", 178.114, 109.160], ["M9", 178.114, 113.160], ["M9", 171.114, 101.160], ["M9", 171.114, 105.160], ["M9", 171.114, 109.160], ["M9", 171.114, 113.160]]
sources.VSS = [["M9", 11.160, 26.160], ["M9", 11.160, 30.160], ["M9", 11.160, 34.160], ["M9", 11.160, 38.160], ["M9", 4.160, 26.160], ["M9", 4.160, 30.160], ["M9", 4.160, 34.160], ["M9", 4.160, 38.160], ["M9", 11.160, 76.160], ["M9", 11.160, 80.160], ["M9", 11.160, 84.160], ["M9", 11.160, 88.160], ["M9", 4.160, 76.160], ["M9", 4.160, 80.160], ["M9", 4.160, 84.160], ["M9", 4.160, 88.160], ["M9", 11.160, 126.160], ["M9", 11.160, 130.160], ["M9", 11.160, 134.160], ["M9", 4.160, 126.160], ["M9", 4.160, 130.160], ["M9", 4.160, 134.160], ["M9", 60.160, 26.160], ["M9", 60.160, 30.160], ["M9", 60.160, 34.160], ["M9", 60.160, 38.160], ["M9", 53.160, 26.160], ["M9", 53.160, 30.160], ["M9", 53.160, 34.160], ["M9", 53.160, 38.160], ["M9", 46.160, 26.160], ["M9", 46.160, 30.160], ["M9", 46.160, 34.160], ["M9", 46.160, 38.160], ["M9", 60.160, 76.160], ["M9", 60.160, 80.160], ["M9", 60.160, 84.160], ["M9", 60.160, 88.160], ["M9", 53.160, 76.160], ["M9", 53.160, 80.160], ["M9", 53.160, 84.160], ["M9", 53.160, 88.160], ["M9", 46.160, 76.160], ["M9", 46.160, 80.160], ["M9", 46.160, 84.160], ["M9", 46.160, 88.160], ["M9", 60.160, 126.160], ["M9", 60.160, 130.160], ["M9", 60.160, 134.160], ["M9", 53.160, 126.160], ["M9", 53.160, 130.160], ["M9", 53.160, 134.160], ["M9", 46.160, 126.160], ["M9", 46.160, 130.160], ["M9", 46.160, 134.160], ["M9", 111.614, 26.160], ["M9", 111.614, 30.160], ["M9", 111.614, 34.160], ["M9", 111.614, 38.160], ["M9", 102.160, 26.160], ["M9", 102.160, 30.160], ["M9", 102.160, 34.160], ["M9", 102.160, 38.160], ["M9", 95.160, 26.160], ["M9", 95.160, 30.160], ["M9", 95.160, 34.160], ["M9", 95.160, 38.160], ["M9", 111.614, 76.160], ["M9", 111.614, 80.160], ["M9", 111.614, 84.160], ["M9", 111.614, 88.160], ["M9", 102.160, 76.160], ["M9", 102.160, 80.160], ["M9", 102.160, 84.160], ["M9", 102.160, 88.160], ["M9", 95.160, 76.160], ["M9", 95.160, 80.160], ["M9", 95.160, 84.160], ["M9", 95.160, 88.160], ["M9", 111.614, 126.160], ["M9", 111.614, 130.160], ["M9", 111.614, 134.160], ["M9", 102.160, 126.160], ["M9", 102.160, 130.160], ["M9", 102.160, 134.160], ["M9", 95.160, 126.160], ["M9", 95.160, 130.160], ["M9", 95.160, 134.160], ["M9", 160.614, 26.160], ["M9", 160.614, 30.160], ["M9", 160.614, 34.160], ["M9", 160.614, 38.160], ["M9", 153.614, 26.160], ["M9", 153.614, 30.160], ["M9", 153.614, 34.160], ["M9", 153.614, 38.160], ["M9", 146.614, 26.160], ["M9", 146.614, 30.160], ["M9", 146.614, 34.160], ["M9", 146.614, 38.160], ["M9", 160.614, 76.160], ["M9", 160.614, 80.160], ["M9", 160.614, 84.160], ["M9", 160.614, 88.160], ["M9", 153.614, 76.160], ["M9", 153.614, 80.160], ["M9", 153.614, 84.160], ["M9", 153.614, 88.160], ["M9", 146.614, 76.160], ["M9", 146.614, 80.160], ["M9", 146.614, 84.160], ["M9", 146.614, 88.160], ["M9", 160.614, 126.160], ["M9", 160.614, 130.160], ["M9", 160.614, 134.160], ["M9", 153.614, 126.160], ["M9", 153.614, 130.160], ["M9", 153.614, 134.160], ["M9", 146.614, 126.160], ["M9", 146.614, 130.160], ["M9", 146.614, 134.160]]
