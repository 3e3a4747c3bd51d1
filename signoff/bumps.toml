# Written by scripts/bumps.tcl from the floorplan grid
[power]
sources.VDD = [
  ["M9", 46.004, 11.040],
  ["M9", 46.004, 13.040],
  ["M9", 46.004, 15.040],
  ["M9", 46.004, 17.040],
  ["M9", 46.004, 19.040],
  ["M9", 46.004, 21.040],
  ["M9", 46.004, 23.040],
  ["M9", 46.004, 25.040],
  ["M9", 46.004, 27.040],
  ["M9", 46.004, 29.040],
  ["M9", 36.004, 11.040],
  ["M9", 36.004, 13.040],
  ["M9", 36.004, 15.040],
  ["M9", 36.004, 17.040],
  ["M9", 36.004, 19.040],
  ["M9", 36.004, 21.040],
  ["M9", 36.004, 23.040],
  ["M9", 36.004, 25.040],
  ["M9", 36.004, 27.040],
  ["M9", 36.004, 29.040],
  ["M9", 96.004, 61.040],
  ["M9", 96.004, 63.040],
  ["M9", 96.004, 65.040],
  ["M9", 96.004, 67.040],
  ["M9", 96.004, 69.040],
  ["M9", 96.004, 71.040],
  ["M9", 96.004, 73.040],
  ["M9", 96.004, 75.040],
  ["M9", 96.004, 77.040],
  ["M9", 96.004, 79.040],
  ["M9", 86.004, 61.040],
  ["M9", 86.004, 63.040],
  ["M9", 86.004, 65.040],
  ["M9", 86.004, 67.040],
  ["M9", 86.004, 69.040],
  ["M9", 86.004, 71.040],
  ["M9", 86.004, 73.040],
  ["M9", 86.004, 75.040],
  ["M9", 86.004, 77.040],
  ["M9", 86.004, 79.040],
  ["M9", 46.004, 111.040],
  ["M9", 46.004, 113.040],
  ["M9", 46.004, 115.040],
  ["M9", 46.004, 117.040],
  ["M9", 46.004, 119.040],
  ["M9", 46.004, 121.040],
  ["M9", 46.004, 123.040],
  ["M9", 46.004, 125.040],
  ["M9", 46.004, 127.040],
  ["M9", 46.004, 129.040],
  ["M9", 36.004, 111.040],
  ["M9", 36.004, 113.040],
  ["M9", 36.004, 115.040],
  ["M9", 36.004, 117.040],
  ["M9", 36.004, 119.040],
  ["M9", 36.004, 121.040],
  ["M9", 36.004, 123.040],
  ["M9", 36.004, 125.040],
  ["M9", 36.004, 127.040],
  ["M9", 36.004, 129.040],
  ["M9", 96.004, 161.040],
  ["M9", 96.004, 163.040],
  ["M9", 96.004, 165.040],
  ["M9", 96.004, 167.040],
  ["M9", 96.004, 169.040],
  ["M9", 96.004, 171.040],
  ["M9", 96.004, 173.040],
  ["M9", 96.004, 175.040],
  ["M9", 96.004, 177.040],
  ["M9", 96.004, 179.040],
  ["M9", 86.004, 161.040],
  ["M9", 86.004, 163.040],
  ["M9", 86.004, 165.040],
  ["M9", 86.004, 167.040],
  ["M9", 86.004, 169.040],
  ["M9", 86.004, 171.040],
  ["M9", 86.004, 173.040],
  ["M9", 86.004, 175.040],
  ["M9", 86.004, 177.040],
  ["M9", 86.004, 179.040],
]
sources.VSS = [
  ["M9", 91.004, 11.040],
  ["M9", 91.004, 13.040],
  ["M9", 91.004, 15.040],
  ["M9", 91.004, 17.040],
  ["M9", 91.004, 19.040],
  ["M9", 91.004, 21.040],
  ["M9", 91.004, 23.040],
  ["M9", 91.004, 25.040],
  ["M9", 91.004, 27.040],
  ["M9", 91.004, 29.040],
  ["M9", 81.004, 11.040],
  ["M9", 81.004, 13.040],
  ["M9", 81.004, 15.040],
  ["M9", 81.004, 17.040],
  ["M9", 81.004, 19.040],
  ["M9", 81.004, 21.040],
  ["M9", 81.004, 23.040],
  ["M9", 81.004, 25.040],
  ["M9", 81.004, 27.040],
  ["M9", 81.004, 29.040],
  ["M9", 41.004, 61.040],
  ["M9", 41.004, 63.040],
  ["M9", 41.004, 65.040],
  ["M9", 41.004, 67.040],
  ["M9", 41.004, 69.040],
  ["M9", 41.004, 71.040],
  ["M9", 41.004, 73.040],
  ["M9", 41.004, 75.040],
  ["M9", 41.004, 77.040],
  ["M9", 41.004, 79.040],
  ["M9", 31.004, 61.040],
  ["M9", 31.004, 63.040],
  ["M9", 31.004, 65.040],
  ["M9", 31.004, 67.040],
  ["M9", 31.004, 69.040],
  ["M9", 31.004, 71.040],
  ["M9", 31.004, 73.040],
  ["M9", 31.004, 75.040],
  ["M9", 31.004, 77.040],
  ["M9", 31.004, 79.040],
  ["M9", 91.004, 111.040],
  ["M9", 91.004, 113.040],
  ["M9", 91.004, 115.040],
  ["M9", 91.004, 117.040],
  ["M9", 91.004, 119.040],
  ["M9", 91.004, 121.040],
  ["M9", 91.004, 123.040],
  ["M9", 91.004, 125.040],
  ["M9", 91.004, 127.040],
  ["M9", 91.004, 129.040],
  ["M9", 81.004, 111.040],
  ["M9", 81.004, 113.040],
  ["M9", 81.004, 115.040],
  ["M9", 81.004, 117.040],
  ["M9", 81.004, 119.040],
  ["M9", 81.004, 121.040],
  ["M9", 81.004, 123.040],
  ["M9", 81.004, 125.040],
  ["M9", 81.004, 127.040],
  ["M9", 81.004, 129.040],
  ["M9", 41.004, 161.040],
  ["M9", 41.004, 163.040],
  ["M9", 41.004, 165.040],
  ["M9", 41.004, 167.040],
  ["M9", 41.004, 169.040],
  ["M9", 41.004, 171.040],
  ["M9", 41.004, 173.040],
  ["M9", 41.004, 175.040],
  ["M9", 41.004, 177.040],
  ["M9", 41.004, 179.040],
  ["M9", 31.004, 161.040],
  ["M9", 31.004, 163.040],
  ["M9", 31.004, 165.040],
  ["M9", 31.004, 167.040],
  ["M9", 31.004, 169.040],
  ["M9", 31.004, 171.040],
  ["M9", 31.004, 173.040],
  ["M9", 31.004, 175.040],
  ["M9", 31.004, 177.040],
  ["M9", 31.004, 179.040],
]
