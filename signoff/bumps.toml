# Written by scripts/bumps.tcl from the floorplan grid
[power]
sources.VDD = [
  ["M9", 16.004, 11.040],
  ["M9", 16.004, 13.040],
  ["M9", 16.004, 15.040],
  ["M9", 16.004, 17.040],
  ["M9", 16.004, 19.040],
  ["M9", 16.004, 21.040],
  ["M9", 16.004, 23.040],
  ["M9", 16.004, 25.040],
  ["M9", 16.004, 27.040],
  ["M9", 16.004, 29.040],
  ["M9", 6.004, 11.040],
  ["M9", 6.004, 13.040],
  ["M9", 6.004, 15.040],
  ["M9", 6.004, 17.040],
  ["M9", 6.004, 19.040],
  ["M9", 6.004, 21.040],
  ["M9", 6.004, 23.040],
  ["M9", 6.004, 25.040],
  ["M9", 6.004, 27.040],
  ["M9", 6.004, 29.040],
  ["M9", 116.004, 11.040],
  ["M9", 116.004, 13.040],
  ["M9", 116.004, 15.040],
  ["M9", 116.004, 17.040],
  ["M9", 116.004, 19.040],
  ["M9", 116.004, 21.040],
  ["M9", 116.004, 23.040],
  ["M9", 116.004, 25.040],
  ["M9", 116.004, 27.040],
  ["M9", 116.004, 29.040],
  ["M9", 106.004, 11.040],
  ["M9", 106.004, 13.040],
  ["M9", 106.004, 15.040],
  ["M9", 106.004, 17.040],
  ["M9", 106.004, 19.040],
  ["M9", 106.004, 21.040],
  ["M9", 106.004, 23.040],
  ["M9", 106.004, 25.040],
  ["M9", 106.004, 27.040],
  ["M9", 106.004, 29.040],
  ["M9", 66.004, 61.040],
  ["M9", 66.004, 63.040],
  ["M9", 66.004, 65.040],
  ["M9", 66.004, 67.040],
  ["M9", 66.004, 69.040],
  ["M9", 66.004, 71.040],
  ["M9", 66.004, 73.040],
  ["M9", 66.004, 75.040],
  ["M9", 66.004, 77.040],
  ["M9", 66.004, 79.040],
  ["M9", 56.004, 61.040],
  ["M9", 56.004, 63.040],
  ["M9", 56.004, 65.040],
  ["M9", 56.004, 67.040],
  ["M9", 56.004, 69.040],
  ["M9", 56.004, 71.040],
  ["M9", 56.004, 73.040],
  ["M9", 56.004, 75.040],
  ["M9", 56.004, 77.040],
  ["M9", 56.004, 79.040],
  ["M9", 16.004, 111.040],
  ["M9", 16.004, 113.040],
  ["M9", 16.004, 115.040],
  ["M9", 16.004, 117.040],
  ["M9", 16.004, 119.040],
  ["M9", 16.004, 121.040],
  ["M9", 16.004, 123.040],
  ["M9", 16.004, 125.040],
  ["M9", 16.004, 127.040],
  ["M9", 16.004, 129.040],
  ["M9", 6.004, 111.040],
  ["M9", 6.004, 113.040],
  ["M9", 6.004, 115.040],
  ["M9", 6.004, 117.040],
  ["M9", 6.004, 119.040],
  ["M9", 6.004, 121.040],
  ["M9", 6.004, 123.040],
  ["M9", 6.004, 125.040],
  ["M9", 6.004, 127.040],
  ["M9", 6.004, 129.040],
  ["M9", 116.004, 111.040],
  ["M9", 116.004, 113.040],
  ["M9", 116.004, 115.040],
  ["M9", 116.004, 117.040],
  ["M9", 116.004, 119.040],
  ["M9", 116.004, 121.040],
  ["M9", 116.004, 123.040],
  ["M9", 116.004, 125.040],
  ["M9", 116.004, 127.040],
  ["M9", 116.004, 129.040],
  ["M9", 106.004, 111.040],
  ["M9", 106.004, 113.040],
  ["M9", 106.004, 115.040],
  ["M9", 106.004, 117.040],
  ["M9", 106.004, 119.040],
  ["M9", 106.004, 121.040],
  ["M9", 106.004, 123.040],
  ["M9", 106.004, 125.040],
  ["M9", 106.004, 127.040],
  ["M9", 106.004, 129.040],
  ["M9", 66.004, 161.040],
  ["M9", 66.004, 163.040],
  ["M9", 66.004, 165.040],
  ["M9", 66.004, 167.040],
  ["M9", 66.004, 169.040],
  ["M9", 66.004, 171.040],
  ["M9", 66.004, 173.040],
  ["M9", 66.004, 175.040],
  ["M9", 66.004, 177.040],
  ["M9", 66.004, 179.040],
  ["M9", 56.004, 161.040],
  ["M9", 56.004, 163.040],
  ["M9", 56.004, 165.040],
  ["M9", 56.004, 167.040],
  ["M9", 56.004, 169.040],
  ["M9", 56.004, 171.040],
  ["M9", 56.004, 173.040],
  ["M9", 56.004, 175.040],
  ["M9", 56.004, 177.040],
  ["M9", 56.004, 179.040],
]
sources.VSS = [
  ["M9", 71.004, 11.040],
  ["M9", 71.004, 13.040],
  ["M9", 71.004, 15.040],
  ["M9", 71.004, 17.040],
  ["M9", 71.004, 19.040],
  ["M9", 71.004, 21.040],
  ["M9", 71.004, 23.040],
  ["M9", 71.004, 25.040],
  ["M9", 71.004, 27.040],
  ["M9", 71.004, 29.040],
  ["M9", 61.004, 11.040],
  ["M9", 61.004, 13.040],
  ["M9", 61.004, 15.040],
  ["M9", 61.004, 17.040],
  ["M9", 61.004, 19.040],
  ["M9", 61.004, 21.040],
  ["M9", 61.004, 23.040],
  ["M9", 61.004, 25.040],
  ["M9", 61.004, 27.040],
  ["M9", 61.004, 29.040],
  ["M9", 21.004, 61.040],
  ["M9", 21.004, 63.040],
  ["M9", 21.004, 65.040],
  ["M9", 21.004, 67.040],
  ["M9", 21.004, 69.040],
  ["M9", 21.004, 71.040],
  ["M9", 21.004, 73.040],
  ["M9", 21.004, 75.040],
  ["M9", 21.004, 77.040],
  ["M9", 21.004, 79.040],
  ["M9", 11.004, 61.040],
  ["M9", 11.004, 63.040],
  ["M9", 11.004, 65.040],
  ["M9", 11.004, 67.040],
  ["M9", 11.004, 69.040],
  ["M9", 11.004, 71.040],
  ["M9", 11.004, 73.040],
  ["M9", 11.004, 75.040],
  ["M9", 11.004, 77.040],
  ["M9", 11.004, 79.040],
  ["M9", 121.004, 61.040],
  ["M9", 121.004, 63.040],
  ["M9", 121.004, 65.040],
  ["M9", 121.004, 67.040],
  ["M9", 121.004, 69.040],
  ["M9", 121.004, 71.040],
  ["M9", 121.004, 73.040],
  ["M9", 121.004, 75.040],
  ["M9", 121.004, 77.040],
  ["M9", 121.004, 79.040],
  ["M9", 111.004, 61.040],
  ["M9", 111.004, 63.040],
  ["M9", 111.004, 65.040],
  ["M9", 111.004, 67.040],
  ["M9", 111.004, 69.040],
  ["M9", 111.004, 71.040],
  ["M9", 111.004, 73.040],
  ["M9", 111.004, 75.040],
  ["M9", 111.004, 77.040],
  ["M9", 111.004, 79.040],
  ["M9", 71.004, 111.040],
  ["M9", 71.004, 113.040],
  ["M9", 71.004, 115.040],
  ["M9", 71.004, 117.040],
  ["M9", 71.004, 119.040],
  ["M9", 71.004, 121.040],
  ["M9", 71.004, 123.040],
  ["M9", 71.004, 125.040],
  ["M9", 71.004, 127.040],
  ["M9", 71.004, 129.040],
  ["M9", 61.004, 111.040],
  ["M9", 61.004, 113.040],
  ["M9", 61.004, 115.040],
  ["M9", 61.004, 117.040],
  ["M9", 61.004, 119.040],
  ["M9", 61.004, 121.040],
  ["M9", 61.004, 123.040],
  ["M9", 61.004, 125.040],
  ["M9", 61.004, 127.040],
  ["M9", 61.004, 129.040],
  ["M9", 21.004, 161.040],
  ["M9", 21.004, 163.040],
  ["M9", 21.004, 165.040],
  ["M9", 21.004, 167.040],
  ["M9", 21.004, 169.040],
  ["M9", 21.004, 171.040],
  ["M9", 21.004, 173.040],
  ["M9", 21.004, 175.040],
  ["M9", 21.004, 177.040],
  ["M9", 21.004, 179.040],
  ["M9", 11.004, 161.040],
  ["M9", 11.004, 163.040],
  ["M9", 11.004, 165.040],
  ["M9", 11.004, 167.040],
  ["M9", 11.004, 169.040],
  ["M9", 11.004, 171.040],
  ["M9", 11.004, 173.040],
  ["M9", 11.004, 175.040],
  ["M9", 11.004, 177.040],
  ["M9", 11.004, 179.040],
  ["M9", 121.004, 161.040],
  ["M9", 121.004, 163.040],
  ["M9", 121.004, 165.040],
  ["M9", 121.004, 167.040],
  ["M9", 121.004, 169.040],
  ["M9", 121.004, 171.040],
  ["M9", 121.004, 173.040],
  ["M9", 121.004, 175.040],
  ["M9", 121.004, 177.040],
  ["M9", 121.004, 179.040],
  ["M9", 111.004, 161.040],
  ["M9", 111.004, 163.040],
  ["M9", 111.004, 165.040],
  ["M9", 111.004, 167.040],
  ["M9", 111.004, 169.040],
  ["M9", 111.004, 171.040],
  ["M9", 111.004, 173.040],
  ["M9", 111.004, 175.040],
  ["M9", 111.004, 177.040],
  ["M9", 111.004, 179.040],
]
