# IR feed points: the array's M7 straps land on the lane's M6 supply pins
# every 9.6 um. These are the landings of the west column, whose last strap
# stops 9.3 um short of a lane edge (the east column's 7.8 um), so the lane is
# signed off with the longer unfed run. Written by flow/lane/ir_sources.py
# from the array's power grid and the lane's DEF.
# The activity comes from the sustained workload, the counters run, in which
# the lane takes one beat per cycle with its outputs ready.
[power]
workload = "test=counters"
sources.VDD = [["M6", 0.656, 0.897],
  ["M6", 0.656, 6.297],
  ["M6", 0.656, 11.697],
  ["M6", 0.656, 17.097],
  ["M6", 0.656, 22.497],
  ["M6", 0.656, 27.897],
  ["M6", 0.656, 33.297],
  ["M6", 0.656, 38.697],
  ["M6", 0.656, 44.097],
  ["M6", 0.656, 49.497],
  ["M6", 0.656, 54.897],
  ["M6", 10.256, 0.897],
  ["M6", 10.256, 6.297],
  ["M6", 10.256, 11.697],
  ["M6", 10.256, 17.097],
  ["M6", 10.256, 22.497],
  ["M6", 10.256, 27.897],
  ["M6", 10.256, 33.297],
  ["M6", 10.256, 38.697],
  ["M6", 10.256, 44.097],
  ["M6", 10.256, 49.497],
  ["M6", 10.256, 54.897],
  ["M6", 19.856, 0.897],
  ["M6", 19.856, 6.297],
  ["M6", 19.856, 11.697],
  ["M6", 19.856, 17.097],
  ["M6", 19.856, 22.497],
  ["M6", 19.856, 27.897],
  ["M6", 19.856, 33.297],
  ["M6", 19.856, 38.697],
  ["M6", 19.856, 44.097],
  ["M6", 19.856, 49.497],
  ["M6", 19.856, 54.897],
  ["M6", 29.456, 0.897],
  ["M6", 29.456, 6.297],
  ["M6", 29.456, 11.697],
  ["M6", 29.456, 17.097],
  ["M6", 29.456, 22.497],
  ["M6", 29.456, 27.897],
  ["M6", 29.456, 33.297],
  ["M6", 29.456, 38.697],
  ["M6", 29.456, 44.097],
  ["M6", 29.456, 49.497],
  ["M6", 29.456, 54.897],
  ["M6", 39.056, 0.897],
  ["M6", 39.056, 6.297],
  ["M6", 39.056, 11.697],
  ["M6", 39.056, 17.097],
  ["M6", 39.056, 22.497],
  ["M6", 39.056, 27.897],
  ["M6", 39.056, 33.297],
  ["M6", 39.056, 38.697],
  ["M6", 39.056, 44.097],
  ["M6", 39.056, 49.497],
  ["M6", 39.056, 54.897],
  ["M6", 48.656, 0.897],
  ["M6", 48.656, 6.297],
  ["M6", 48.656, 11.697],
  ["M6", 48.656, 17.097],
  ["M6", 48.656, 22.497],
  ["M6", 48.656, 27.897],
  ["M6", 48.656, 33.297],
  ["M6", 48.656, 38.697],
  ["M6", 48.656, 44.097],
  ["M6", 48.656, 49.497],
  ["M6", 48.656, 54.897],
  ["M6", 58.256, 0.897],
  ["M6", 58.256, 6.297],
  ["M6", 58.256, 11.697],
  ["M6", 58.256, 17.097],
  ["M6", 58.256, 22.497],
  ["M6", 58.256, 27.897],
  ["M6", 58.256, 33.297],
  ["M6", 58.256, 38.697],
  ["M6", 58.256, 44.097],
  ["M6", 58.256, 49.497],
  ["M6", 58.256, 54.897],
  ["M6", 67.856, 0.897],
  ["M6", 67.856, 6.297],
  ["M6", 67.856, 11.697],
  ["M6", 67.856, 17.097],
  ["M6", 67.856, 22.497],
  ["M6", 67.856, 27.897],
  ["M6", 67.856, 33.297],
  ["M6", 67.856, 38.697],
  ["M6", 67.856, 44.097],
  ["M6", 67.856, 49.497],
  ["M6", 67.856, 54.897],
  ["M6", 77.456, 0.897],
  ["M6", 77.456, 6.297],
  ["M6", 77.456, 11.697],
  ["M6", 77.456, 17.097],
  ["M6", 77.456, 22.497],
  ["M6", 77.456, 27.897],
  ["M6", 77.456, 33.297],
  ["M6", 77.456, 38.697],
  ["M6", 77.456, 44.097],
  ["M6", 77.456, 49.497],
  ["M6", 77.456, 54.897],
  ["M6", 87.056, 0.897],
  ["M6", 87.056, 6.297],
  ["M6", 87.056, 11.697],
  ["M6", 87.056, 17.097],
  ["M6", 87.056, 22.497],
  ["M6", 87.056, 27.897],
  ["M6", 87.056, 33.297],
  ["M6", 87.056, 38.697],
  ["M6", 87.056, 44.097],
  ["M6", 87.056, 49.497],
  ["M6", 87.056, 54.897],
  ["M6", 96.656, 0.897],
  ["M6", 96.656, 6.297],
  ["M6", 96.656, 11.697],
  ["M6", 96.656, 17.097],
  ["M6", 96.656, 22.497],
  ["M6", 96.656, 27.897],
  ["M6", 96.656, 33.297],
  ["M6", 96.656, 38.697],
  ["M6", 96.656, 44.097],
  ["M6", 96.656, 49.497],
  ["M6", 96.656, 54.897],
  ["M6", 106.256, 0.897],
  ["M6", 106.256, 6.297],
  ["M6", 106.256, 11.697],
  ["M6", 106.256, 17.097],
  ["M6", 106.256, 22.497],
  ["M6", 106.256, 27.897],
  ["M6", 106.256, 33.297],
  ["M6", 106.256, 38.697],
  ["M6", 106.256, 44.097],
  ["M6", 106.256, 49.497],
  ["M6", 106.256, 54.897],
  ["M6", 115.856, 0.897],
  ["M6", 115.856, 6.297],
  ["M6", 115.856, 11.697],
  ["M6", 115.856, 17.097],
  ["M6", 115.856, 22.497],
  ["M6", 115.856, 27.897],
  ["M6", 115.856, 33.297],
  ["M6", 115.856, 38.697],
  ["M6", 115.856, 44.097],
  ["M6", 115.856, 49.497],
  ["M6", 115.856, 54.897],
  ["M6", 125.456, 0.897],
  ["M6", 125.456, 6.297],
  ["M6", 125.456, 11.697],
  ["M6", 125.456, 17.097],
  ["M6", 125.456, 22.497],
  ["M6", 125.456, 27.897],
  ["M6", 125.456, 33.297],
  ["M6", 125.456, 38.697],
  ["M6", 125.456, 44.097],
  ["M6", 125.456, 49.497],
  ["M6", 125.456, 54.897],
  ["M6", 135.056, 0.897],
  ["M6", 135.056, 6.297],
  ["M6", 135.056, 11.697],
  ["M6", 135.056, 17.097],
  ["M6", 135.056, 22.497],
  ["M6", 135.056, 27.897],
  ["M6", 135.056, 33.297],
  ["M6", 135.056, 38.697],
  ["M6", 135.056, 44.097],
  ["M6", 135.056, 49.497],
  ["M6", 135.056, 54.897],
  ["M6", 144.656, 0.897],
  ["M6", 144.656, 6.297],
  ["M6", 144.656, 11.697],
  ["M6", 144.656, 17.097],
  ["M6", 144.656, 22.497],
  ["M6", 144.656, 27.897],
  ["M6", 144.656, 33.297],
  ["M6", 144.656, 38.697],
  ["M6", 144.656, 44.097],
  ["M6", 144.656, 49.497],
  ["M6", 144.656, 54.897],
  ["M6", 154.256, 0.897],
  ["M6", 154.256, 6.297],
  ["M6", 154.256, 11.697],
  ["M6", 154.256, 17.097],
  ["M6", 154.256, 22.497],
  ["M6", 154.256, 27.897],
  ["M6", 154.256, 33.297],
  ["M6", 154.256, 38.697],
  ["M6", 154.256, 44.097],
  ["M6", 154.256, 49.497],
  ["M6", 154.256, 54.897],
  ["M6", 163.856, 0.897],
  ["M6", 163.856, 6.297],
  ["M6", 163.856, 11.697],
  ["M6", 163.856, 17.097],
  ["M6", 163.856, 22.497],
  ["M6", 163.856, 27.897],
  ["M6", 163.856, 33.297],
  ["M6", 163.856, 38.697],
  ["M6", 163.856, 44.097],
  ["M6", 163.856, 49.497],
  ["M6", 163.856, 54.897],
  ["M6", 173.456, 0.897],
  ["M6", 173.456, 6.297],
  ["M6", 173.456, 11.697],
  ["M6", 173.456, 17.097],
  ["M6", 173.456, 22.497],
  ["M6", 173.456, 27.897],
  ["M6", 173.456, 33.297],
  ["M6", 173.456, 38.697],
  ["M6", 173.456, 44.097],
  ["M6", 173.456, 49.497],
  ["M6", 173.456, 54.897],
  ["M6", 183.056, 0.897],
  ["M6", 183.056, 6.297],
  ["M6", 183.056, 11.697],
  ["M6", 183.056, 17.097],
  ["M6", 183.056, 22.497],
  ["M6", 183.056, 27.897],
  ["M6", 183.056, 33.297],
  ["M6", 183.056, 38.697],
  ["M6", 183.056, 44.097],
  ["M6", 183.056, 49.497],
  ["M6", 183.056, 54.897],
  ["M6", 192.656, 0.897],
  ["M6", 192.656, 6.297],
  ["M6", 192.656, 11.697],
  ["M6", 192.656, 17.097],
  ["M6", 192.656, 22.497],
  ["M6", 192.656, 27.897],
  ["M6", 192.656, 33.297],
  ["M6", 192.656, 38.697],
  ["M6", 192.656, 44.097],
  ["M6", 192.656, 49.497],
  ["M6", 192.656, 54.897],
  ["M6", 202.256, 0.897],
  ["M6", 202.256, 6.297],
  ["M6", 202.256, 11.697],
  ["M6", 202.256, 17.097],
  ["M6", 202.256, 22.497],
  ["M6", 202.256, 27.897],
  ["M6", 202.256, 33.297],
  ["M6", 202.256, 38.697],
  ["M6", 202.256, 44.097],
  ["M6", 202.256, 49.497],
  ["M6", 202.256, 54.897],
  ["M6", 211.856, 0.897],
  ["M6", 211.856, 6.297],
  ["M6", 211.856, 11.697],
  ["M6", 211.856, 17.097],
  ["M6", 211.856, 22.497],
  ["M6", 211.856, 27.897],
  ["M6", 211.856, 33.297],
  ["M6", 211.856, 38.697],
  ["M6", 211.856, 44.097],
  ["M6", 211.856, 49.497],
  ["M6", 211.856, 54.897],
  ["M6", 221.456, 0.897],
  ["M6", 221.456, 6.297],
  ["M6", 221.456, 11.697],
  ["M6", 221.456, 17.097],
  ["M6", 221.456, 22.497],
  ["M6", 221.456, 27.897],
  ["M6", 221.456, 33.297],
  ["M6", 221.456, 38.697],
  ["M6", 221.456, 44.097],
  ["M6", 221.456, 49.497],
  ["M6", 221.456, 54.897],
  ["M6", 231.056, 0.897],
  ["M6", 231.056, 6.297],
  ["M6", 231.056, 11.697],
  ["M6", 231.056, 17.097],
  ["M6", 231.056, 22.497],
  ["M6", 231.056, 27.897],
  ["M6", 231.056, 33.297],
  ["M6", 231.056, 38.697],
  ["M6", 231.056, 44.097],
  ["M6", 231.056, 49.497],
  ["M6", 231.056, 54.897],
  ["M6", 240.656, 0.897],
  ["M6", 240.656, 6.297],
  ["M6", 240.656, 11.697],
  ["M6", 240.656, 17.097],
  ["M6", 240.656, 22.497],
  ["M6", 240.656, 27.897],
  ["M6", 240.656, 33.297],
  ["M6", 240.656, 38.697],
  ["M6", 240.656, 44.097],
  ["M6", 240.656, 49.497],
  ["M6", 240.656, 54.897],
  ["M6", 250.256, 0.897],
  ["M6", 250.256, 6.297],
  ["M6", 250.256, 11.697],
  ["M6", 250.256, 17.097],
  ["M6", 250.256, 22.497],
  ["M6", 250.256, 27.897],
  ["M6", 250.256, 33.297],
  ["M6", 250.256, 38.697],
  ["M6", 250.256, 44.097],
  ["M6", 250.256, 49.497],
  ["M6", 250.256, 54.897],
  ["M6", 259.856, 0.897],
  ["M6", 259.856, 6.297],
  ["M6", 259.856, 11.697],
  ["M6", 259.856, 17.097],
  ["M6", 259.856, 22.497],
  ["M6", 259.856, 27.897],
  ["M6", 259.856, 33.297],
  ["M6", 259.856, 38.697],
  ["M6", 259.856, 44.097],
  ["M6", 259.856, 49.497],
  ["M6", 259.856, 54.897],
  ["M6", 269.456, 0.897],
  ["M6", 269.456, 6.297],
  ["M6", 269.456, 11.697],
  ["M6", 269.456, 17.097],
  ["M6", 269.456, 22.497],
  ["M6", 269.456, 27.897],
  ["M6", 269.456, 33.297],
  ["M6", 269.456, 38.697],
  ["M6", 269.456, 44.097],
  ["M6", 269.456, 49.497],
  ["M6", 269.456, 54.897],
  ["M6", 279.056, 0.897],
  ["M6", 279.056, 6.297],
  ["M6", 279.056, 11.697],
  ["M6", 279.056, 17.097],
  ["M6", 279.056, 22.497],
  ["M6", 279.056, 27.897],
  ["M6", 279.056, 33.297],
  ["M6", 279.056, 38.697],
  ["M6", 279.056, 44.097],
  ["M6", 279.056, 49.497],
  ["M6", 279.056, 54.897],
  ["M6", 288.656, 0.897],
  ["M6", 288.656, 6.297],
  ["M6", 288.656, 11.697],
  ["M6", 288.656, 17.097],
  ["M6", 288.656, 22.497],
  ["M6", 288.656, 27.897],
  ["M6", 288.656, 33.297],
  ["M6", 288.656, 38.697],
  ["M6", 288.656, 44.097],
  ["M6", 288.656, 49.497],
  ["M6", 288.656, 54.897],
  ["M6", 298.256, 0.897],
  ["M6", 298.256, 6.297],
  ["M6", 298.256, 11.697],
  ["M6", 298.256, 17.097],
  ["M6", 298.256, 22.497],
  ["M6", 298.256, 27.897],
  ["M6", 298.256, 33.297],
  ["M6", 298.256, 38.697],
  ["M6", 298.256, 44.097],
  ["M6", 298.256, 49.497],
  ["M6", 298.256, 54.897],
  ["M6", 307.856, 0.897],
  ["M6", 307.856, 6.297],
  ["M6", 307.856, 11.697],
  ["M6", 307.856, 17.097],
  ["M6", 307.856, 22.497],
  ["M6", 307.856, 27.897],
  ["M6", 307.856, 33.297],
  ["M6", 307.856, 38.697],
  ["M6", 307.856, 44.097],
  ["M6", 307.856, 49.497],
  ["M6", 307.856, 54.897],
  ["M6", 317.456, 0.897],
  ["M6", 317.456, 6.297],
  ["M6", 317.456, 11.697],
  ["M6", 317.456, 17.097],
  ["M6", 317.456, 22.497],
  ["M6", 317.456, 27.897],
  ["M6", 317.456, 33.297],
  ["M6", 317.456, 38.697],
  ["M6", 317.456, 44.097],
  ["M6", 317.456, 49.497],
  ["M6", 317.456, 54.897]]
sources.VSS = [["M6", 9.296, 0.513],
  ["M6", 9.296, 5.913],
  ["M6", 9.296, 11.313],
  ["M6", 9.296, 16.713],
  ["M6", 9.296, 22.113],
  ["M6", 9.296, 27.513],
  ["M6", 9.296, 32.913],
  ["M6", 9.296, 38.313],
  ["M6", 9.296, 43.713],
  ["M6", 9.296, 49.113],
  ["M6", 9.296, 54.513],
  ["M6", 18.896, 0.513],
  ["M6", 18.896, 5.913],
  ["M6", 18.896, 11.313],
  ["M6", 18.896, 16.713],
  ["M6", 18.896, 22.113],
  ["M6", 18.896, 27.513],
  ["M6", 18.896, 32.913],
  ["M6", 18.896, 38.313],
  ["M6", 18.896, 43.713],
  ["M6", 18.896, 49.113],
  ["M6", 18.896, 54.513],
  ["M6", 28.496, 0.513],
  ["M6", 28.496, 5.913],
  ["M6", 28.496, 11.313],
  ["M6", 28.496, 16.713],
  ["M6", 28.496, 22.113],
  ["M6", 28.496, 27.513],
  ["M6", 28.496, 32.913],
  ["M6", 28.496, 38.313],
  ["M6", 28.496, 43.713],
  ["M6", 28.496, 49.113],
  ["M6", 28.496, 54.513],
  ["M6", 38.096, 0.513],
  ["M6", 38.096, 5.913],
  ["M6", 38.096, 11.313],
  ["M6", 38.096, 16.713],
  ["M6", 38.096, 22.113],
  ["M6", 38.096, 27.513],
  ["M6", 38.096, 32.913],
  ["M6", 38.096, 38.313],
  ["M6", 38.096, 43.713],
  ["M6", 38.096, 49.113],
  ["M6", 38.096, 54.513],
  ["M6", 47.696, 0.513],
  ["M6", 47.696, 5.913],
  ["M6", 47.696, 11.313],
  ["M6", 47.696, 16.713],
  ["M6", 47.696, 22.113],
  ["M6", 47.696, 27.513],
  ["M6", 47.696, 32.913],
  ["M6", 47.696, 38.313],
  ["M6", 47.696, 43.713],
  ["M6", 47.696, 49.113],
  ["M6", 47.696, 54.513],
  ["M6", 57.296, 0.513],
  ["M6", 57.296, 5.913],
  ["M6", 57.296, 11.313],
  ["M6", 57.296, 16.713],
  ["M6", 57.296, 22.113],
  ["M6", 57.296, 27.513],
  ["M6", 57.296, 32.913],
  ["M6", 57.296, 38.313],
  ["M6", 57.296, 43.713],
  ["M6", 57.296, 49.113],
  ["M6", 57.296, 54.513],
  ["M6", 66.896, 0.513],
  ["M6", 66.896, 5.913],
  ["M6", 66.896, 11.313],
  ["M6", 66.896, 16.713],
  ["M6", 66.896, 22.113],
  ["M6", 66.896, 27.513],
  ["M6", 66.896, 32.913],
  ["M6", 66.896, 38.313],
  ["M6", 66.896, 43.713],
  ["M6", 66.896, 49.113],
  ["M6", 66.896, 54.513],
  ["M6", 76.496, 0.513],
  ["M6", 76.496, 5.913],
  ["M6", 76.496, 11.313],
  ["M6", 76.496, 16.713],
  ["M6", 76.496, 22.113],
  ["M6", 76.496, 27.513],
  ["M6", 76.496, 32.913],
  ["M6", 76.496, 38.313],
  ["M6", 76.496, 43.713],
  ["M6", 76.496, 49.113],
  ["M6", 76.496, 54.513],
  ["M6", 86.096, 0.513],
  ["M6", 86.096, 5.913],
  ["M6", 86.096, 11.313],
  ["M6", 86.096, 16.713],
  ["M6", 86.096, 22.113],
  ["M6", 86.096, 27.513],
  ["M6", 86.096, 32.913],
  ["M6", 86.096, 38.313],
  ["M6", 86.096, 43.713],
  ["M6", 86.096, 49.113],
  ["M6", 86.096, 54.513],
  ["M6", 95.696, 0.513],
  ["M6", 95.696, 5.913],
  ["M6", 95.696, 11.313],
  ["M6", 95.696, 16.713],
  ["M6", 95.696, 22.113],
  ["M6", 95.696, 27.513],
  ["M6", 95.696, 32.913],
  ["M6", 95.696, 38.313],
  ["M6", 95.696, 43.713],
  ["M6", 95.696, 49.113],
  ["M6", 95.696, 54.513],
  ["M6", 105.296, 0.513],
  ["M6", 105.296, 5.913],
  ["M6", 105.296, 11.313],
  ["M6", 105.296, 16.713],
  ["M6", 105.296, 22.113],
  ["M6", 105.296, 27.513],
  ["M6", 105.296, 32.913],
  ["M6", 105.296, 38.313],
  ["M6", 105.296, 43.713],
  ["M6", 105.296, 49.113],
  ["M6", 105.296, 54.513],
  ["M6", 114.896, 0.513],
  ["M6", 114.896, 5.913],
  ["M6", 114.896, 11.313],
  ["M6", 114.896, 16.713],
  ["M6", 114.896, 22.113],
  ["M6", 114.896, 27.513],
  ["M6", 114.896, 32.913],
  ["M6", 114.896, 38.313],
  ["M6", 114.896, 43.713],
  ["M6", 114.896, 49.113],
  ["M6", 114.896, 54.513],
  ["M6", 124.496, 0.513],
  ["M6", 124.496, 5.913],
  ["M6", 124.496, 11.313],
  ["M6", 124.496, 16.713],
  ["M6", 124.496, 22.113],
  ["M6", 124.496, 27.513],
  ["M6", 124.496, 32.913],
  ["M6", 124.496, 38.313],
  ["M6", 124.496, 43.713],
  ["M6", 124.496, 49.113],
  ["M6", 124.496, 54.513],
  ["M6", 134.096, 0.513],
  ["M6", 134.096, 5.913],
  ["M6", 134.096, 11.313],
  ["M6", 134.096, 16.713],
  ["M6", 134.096, 22.113],
  ["M6", 134.096, 27.513],
  ["M6", 134.096, 32.913],
  ["M6", 134.096, 38.313],
  ["M6", 134.096, 43.713],
  ["M6", 134.096, 49.113],
  ["M6", 134.096, 54.513],
  ["M6", 143.696, 0.513],
  ["M6", 143.696, 5.913],
  ["M6", 143.696, 11.313],
  ["M6", 143.696, 16.713],
  ["M6", 143.696, 22.113],
  ["M6", 143.696, 27.513],
  ["M6", 143.696, 32.913],
  ["M6", 143.696, 38.313],
  ["M6", 143.696, 43.713],
  ["M6", 143.696, 49.113],
  ["M6", 143.696, 54.513],
  ["M6", 153.296, 0.513],
  ["M6", 153.296, 5.913],
  ["M6", 153.296, 11.313],
  ["M6", 153.296, 16.713],
  ["M6", 153.296, 22.113],
  ["M6", 153.296, 27.513],
  ["M6", 153.296, 32.913],
  ["M6", 153.296, 38.313],
  ["M6", 153.296, 43.713],
  ["M6", 153.296, 49.113],
  ["M6", 153.296, 54.513],
  ["M6", 162.896, 0.513],
  ["M6", 162.896, 5.913],
  ["M6", 162.896, 11.313],
  ["M6", 162.896, 16.713],
  ["M6", 162.896, 22.113],
  ["M6", 162.896, 27.513],
  ["M6", 162.896, 32.913],
  ["M6", 162.896, 38.313],
  ["M6", 162.896, 43.713],
  ["M6", 162.896, 49.113],
  ["M6", 162.896, 54.513],
  ["M6", 172.496, 0.513],
  ["M6", 172.496, 5.913],
  ["M6", 172.496, 11.313],
  ["M6", 172.496, 16.713],
  ["M6", 172.496, 22.113],
  ["M6", 172.496, 27.513],
  ["M6", 172.496, 32.913],
  ["M6", 172.496, 38.313],
  ["M6", 172.496, 43.713],
  ["M6", 172.496, 49.113],
  ["M6", 172.496, 54.513],
  ["M6", 182.096, 0.513],
  ["M6", 182.096, 5.913],
  ["M6", 182.096, 11.313],
  ["M6", 182.096, 16.713],
  ["M6", 182.096, 22.113],
  ["M6", 182.096, 27.513],
  ["M6", 182.096, 32.913],
  ["M6", 182.096, 38.313],
  ["M6", 182.096, 43.713],
  ["M6", 182.096, 49.113],
  ["M6", 182.096, 54.513],
  ["M6", 191.696, 0.513],
  ["M6", 191.696, 5.913],
  ["M6", 191.696, 11.313],
  ["M6", 191.696, 16.713],
  ["M6", 191.696, 22.113],
  ["M6", 191.696, 27.513],
  ["M6", 191.696, 32.913],
  ["M6", 191.696, 38.313],
  ["M6", 191.696, 43.713],
  ["M6", 191.696, 49.113],
  ["M6", 191.696, 54.513],
  ["M6", 201.296, 0.513],
  ["M6", 201.296, 5.913],
  ["M6", 201.296, 11.313],
  ["M6", 201.296, 16.713],
  ["M6", 201.296, 22.113],
  ["M6", 201.296, 27.513],
  ["M6", 201.296, 32.913],
  ["M6", 201.296, 38.313],
  ["M6", 201.296, 43.713],
  ["M6", 201.296, 49.113],
  ["M6", 201.296, 54.513],
  ["M6", 210.896, 0.513],
  ["M6", 210.896, 5.913],
  ["M6", 210.896, 11.313],
  ["M6", 210.896, 16.713],
  ["M6", 210.896, 22.113],
  ["M6", 210.896, 27.513],
  ["M6", 210.896, 32.913],
  ["M6", 210.896, 38.313],
  ["M6", 210.896, 43.713],
  ["M6", 210.896, 49.113],
  ["M6", 210.896, 54.513],
  ["M6", 220.496, 0.513],
  ["M6", 220.496, 5.913],
  ["M6", 220.496, 11.313],
  ["M6", 220.496, 16.713],
  ["M6", 220.496, 22.113],
  ["M6", 220.496, 27.513],
  ["M6", 220.496, 32.913],
  ["M6", 220.496, 38.313],
  ["M6", 220.496, 43.713],
  ["M6", 220.496, 49.113],
  ["M6", 220.496, 54.513],
  ["M6", 230.096, 0.513],
  ["M6", 230.096, 5.913],
  ["M6", 230.096, 11.313],
  ["M6", 230.096, 16.713],
  ["M6", 230.096, 22.113],
  ["M6", 230.096, 27.513],
  ["M6", 230.096, 32.913],
  ["M6", 230.096, 38.313],
  ["M6", 230.096, 43.713],
  ["M6", 230.096, 49.113],
  ["M6", 230.096, 54.513],
  ["M6", 239.696, 0.513],
  ["M6", 239.696, 5.913],
  ["M6", 239.696, 11.313],
  ["M6", 239.696, 16.713],
  ["M6", 239.696, 22.113],
  ["M6", 239.696, 27.513],
  ["M6", 239.696, 32.913],
  ["M6", 239.696, 38.313],
  ["M6", 239.696, 43.713],
  ["M6", 239.696, 49.113],
  ["M6", 239.696, 54.513],
  ["M6", 249.296, 0.513],
  ["M6", 249.296, 5.913],
  ["M6", 249.296, 11.313],
  ["M6", 249.296, 16.713],
  ["M6", 249.296, 22.113],
  ["M6", 249.296, 27.513],
  ["M6", 249.296, 32.913],
  ["M6", 249.296, 38.313],
  ["M6", 249.296, 43.713],
  ["M6", 249.296, 49.113],
  ["M6", 249.296, 54.513],
  ["M6", 258.896, 0.513],
  ["M6", 258.896, 5.913],
  ["M6", 258.896, 11.313],
  ["M6", 258.896, 16.713],
  ["M6", 258.896, 22.113],
  ["M6", 258.896, 27.513],
  ["M6", 258.896, 32.913],
  ["M6", 258.896, 38.313],
  ["M6", 258.896, 43.713],
  ["M6", 258.896, 49.113],
  ["M6", 258.896, 54.513],
  ["M6", 268.496, 0.513],
  ["M6", 268.496, 5.913],
  ["M6", 268.496, 11.313],
  ["M6", 268.496, 16.713],
  ["M6", 268.496, 22.113],
  ["M6", 268.496, 27.513],
  ["M6", 268.496, 32.913],
  ["M6", 268.496, 38.313],
  ["M6", 268.496, 43.713],
  ["M6", 268.496, 49.113],
  ["M6", 268.496, 54.513],
  ["M6", 278.096, 0.513],
  ["M6", 278.096, 5.913],
  ["M6", 278.096, 11.313],
  ["M6", 278.096, 16.713],
  ["M6", 278.096, 22.113],
  ["M6", 278.096, 27.513],
  ["M6", 278.096, 32.913],
  ["M6", 278.096, 38.313],
  ["M6", 278.096, 43.713],
  ["M6", 278.096, 49.113],
  ["M6", 278.096, 54.513],
  ["M6", 287.696, 0.513],
  ["M6", 287.696, 5.913],
  ["M6", 287.696, 11.313],
  ["M6", 287.696, 16.713],
  ["M6", 287.696, 22.113],
  ["M6", 287.696, 27.513],
  ["M6", 287.696, 32.913],
  ["M6", 287.696, 38.313],
  ["M6", 287.696, 43.713],
  ["M6", 287.696, 49.113],
  ["M6", 287.696, 54.513],
  ["M6", 297.296, 0.513],
  ["M6", 297.296, 5.913],
  ["M6", 297.296, 11.313],
  ["M6", 297.296, 16.713],
  ["M6", 297.296, 22.113],
  ["M6", 297.296, 27.513],
  ["M6", 297.296, 32.913],
  ["M6", 297.296, 38.313],
  ["M6", 297.296, 43.713],
  ["M6", 297.296, 49.113],
  ["M6", 297.296, 54.513],
  ["M6", 306.896, 0.513],
  ["M6", 306.896, 5.913],
  ["M6", 306.896, 11.313],
  ["M6", 306.896, 16.713],
  ["M6", 306.896, 22.113],
  ["M6", 306.896, 27.513],
  ["M6", 306.896, 32.913],
  ["M6", 306.896, 38.313],
  ["M6", 306.896, 43.713],
  ["M6", 306.896, 49.113],
  ["M6", 306.896, 54.513],
  ["M6", 316.496, 0.513],
  ["M6", 316.496, 5.913],
  ["M6", 316.496, 11.313],
  ["M6", 316.496, 16.713],
  ["M6", 316.496, 22.113],
  ["M6", 316.496, 27.513],
  ["M6", 316.496, 32.913],
  ["M6", 316.496, 38.313],
  ["M6", 316.496, 43.713],
  ["M6", 316.496, 49.113],
  ["M6", 316.496, 54.513],
  ["M6", 326.096, 0.513],
  ["M6", 326.096, 5.913],
  ["M6", 326.096, 11.313],
  ["M6", 326.096, 16.713],
  ["M6", 326.096, 22.113],
  ["M6", 326.096, 27.513],
  ["M6", 326.096, 32.913],
  ["M6", 326.096, 38.313],
  ["M6", 326.096, 43.713],
  ["M6", 326.096, 49.113],
  ["M6", 326.096, 54.513]]
