# IR feed points of lane B: the array's M7 straps land on the lane's M6 supply pins every 9.6 um. These
# are the landings of the west column of B's first floorplan (x 11.904 um), whose last strap stops furthest
# short of a lane edge (9.30 um), so the lane is signed off with the longest unfed run. The lanes of row 0
# stand mirrored and meet the same straps. Written by flow/lane/ir_sources.py from the first floorplan's
# array and the lane's DEF. On the second floorplan the straps land 0.384 um further west and the longest
# unfed end is 8.91 um, so these points are kept as the harder case.
# The activity comes from the sustained workload, the counters run, in which the lane takes one beat per
# cycle with its outputs ready.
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
  ["M6", 0.656, 60.297],
  ["M6", 0.656, 65.697],
  ["M6", 0.656, 71.097],
  ["M6", 0.656, 76.497],
  ["M6", 0.656, 81.897],
  ["M6", 0.656, 87.297],
  ["M6", 0.656, 92.697],
  ["M6", 0.656, 98.097],
  ["M6", 0.656, 103.497],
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
  ["M6", 10.256, 60.297],
  ["M6", 10.256, 65.697],
  ["M6", 10.256, 71.097],
  ["M6", 10.256, 76.497],
  ["M6", 10.256, 81.897],
  ["M6", 10.256, 87.297],
  ["M6", 10.256, 92.697],
  ["M6", 10.256, 98.097],
  ["M6", 10.256, 103.497],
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
  ["M6", 19.856, 60.297],
  ["M6", 19.856, 65.697],
  ["M6", 19.856, 71.097],
  ["M6", 19.856, 76.497],
  ["M6", 19.856, 81.897],
  ["M6", 19.856, 87.297],
  ["M6", 19.856, 92.697],
  ["M6", 19.856, 98.097],
  ["M6", 19.856, 103.497],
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
  ["M6", 29.456, 60.297],
  ["M6", 29.456, 65.697],
  ["M6", 29.456, 71.097],
  ["M6", 29.456, 76.497],
  ["M6", 29.456, 81.897],
  ["M6", 29.456, 87.297],
  ["M6", 29.456, 92.697],
  ["M6", 29.456, 98.097],
  ["M6", 29.456, 103.497],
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
  ["M6", 39.056, 60.297],
  ["M6", 39.056, 65.697],
  ["M6", 39.056, 71.097],
  ["M6", 39.056, 76.497],
  ["M6", 39.056, 81.897],
  ["M6", 39.056, 87.297],
  ["M6", 39.056, 92.697],
  ["M6", 39.056, 98.097],
  ["M6", 39.056, 103.497],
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
  ["M6", 48.656, 60.297],
  ["M6", 48.656, 65.697],
  ["M6", 48.656, 71.097],
  ["M6", 48.656, 76.497],
  ["M6", 48.656, 81.897],
  ["M6", 48.656, 87.297],
  ["M6", 48.656, 92.697],
  ["M6", 48.656, 98.097],
  ["M6", 48.656, 103.497],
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
  ["M6", 58.256, 60.297],
  ["M6", 58.256, 65.697],
  ["M6", 58.256, 71.097],
  ["M6", 58.256, 76.497],
  ["M6", 58.256, 81.897],
  ["M6", 58.256, 87.297],
  ["M6", 58.256, 92.697],
  ["M6", 58.256, 98.097],
  ["M6", 58.256, 103.497],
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
  ["M6", 67.856, 60.297],
  ["M6", 67.856, 65.697],
  ["M6", 67.856, 71.097],
  ["M6", 67.856, 76.497],
  ["M6", 67.856, 81.897],
  ["M6", 67.856, 87.297],
  ["M6", 67.856, 92.697],
  ["M6", 67.856, 98.097],
  ["M6", 67.856, 103.497],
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
  ["M6", 77.456, 60.297],
  ["M6", 77.456, 65.697],
  ["M6", 77.456, 71.097],
  ["M6", 77.456, 76.497],
  ["M6", 77.456, 81.897],
  ["M6", 77.456, 87.297],
  ["M6", 77.456, 92.697],
  ["M6", 77.456, 98.097],
  ["M6", 77.456, 103.497],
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
  ["M6", 87.056, 60.297],
  ["M6", 87.056, 65.697],
  ["M6", 87.056, 71.097],
  ["M6", 87.056, 76.497],
  ["M6", 87.056, 81.897],
  ["M6", 87.056, 87.297],
  ["M6", 87.056, 92.697],
  ["M6", 87.056, 98.097],
  ["M6", 87.056, 103.497],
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
  ["M6", 96.656, 60.297],
  ["M6", 96.656, 65.697],
  ["M6", 96.656, 71.097],
  ["M6", 96.656, 76.497],
  ["M6", 96.656, 81.897],
  ["M6", 96.656, 87.297],
  ["M6", 96.656, 92.697],
  ["M6", 96.656, 98.097],
  ["M6", 96.656, 103.497],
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
  ["M6", 106.256, 60.297],
  ["M6", 106.256, 65.697],
  ["M6", 106.256, 71.097],
  ["M6", 106.256, 76.497],
  ["M6", 106.256, 81.897],
  ["M6", 106.256, 87.297],
  ["M6", 106.256, 92.697],
  ["M6", 106.256, 98.097],
  ["M6", 106.256, 103.497],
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
  ["M6", 115.856, 60.297],
  ["M6", 115.856, 65.697],
  ["M6", 115.856, 71.097],
  ["M6", 115.856, 76.497],
  ["M6", 115.856, 81.897],
  ["M6", 115.856, 87.297],
  ["M6", 115.856, 92.697],
  ["M6", 115.856, 98.097],
  ["M6", 115.856, 103.497],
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
  ["M6", 125.456, 60.297],
  ["M6", 125.456, 65.697],
  ["M6", 125.456, 71.097],
  ["M6", 125.456, 76.497],
  ["M6", 125.456, 81.897],
  ["M6", 125.456, 87.297],
  ["M6", 125.456, 92.697],
  ["M6", 125.456, 98.097],
  ["M6", 125.456, 103.497],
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
  ["M6", 135.056, 60.297],
  ["M6", 135.056, 65.697],
  ["M6", 135.056, 71.097],
  ["M6", 135.056, 76.497],
  ["M6", 135.056, 81.897],
  ["M6", 135.056, 87.297],
  ["M6", 135.056, 92.697],
  ["M6", 135.056, 98.097],
  ["M6", 135.056, 103.497],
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
  ["M6", 144.656, 60.297],
  ["M6", 144.656, 65.697],
  ["M6", 144.656, 71.097],
  ["M6", 144.656, 76.497],
  ["M6", 144.656, 81.897],
  ["M6", 144.656, 87.297],
  ["M6", 144.656, 92.697],
  ["M6", 144.656, 98.097],
  ["M6", 144.656, 103.497],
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
  ["M6", 154.256, 60.297],
  ["M6", 154.256, 65.697],
  ["M6", 154.256, 71.097],
  ["M6", 154.256, 76.497],
  ["M6", 154.256, 81.897],
  ["M6", 154.256, 87.297],
  ["M6", 154.256, 92.697],
  ["M6", 154.256, 98.097],
  ["M6", 154.256, 103.497],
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
  ["M6", 163.856, 60.297],
  ["M6", 163.856, 65.697],
  ["M6", 163.856, 71.097],
  ["M6", 163.856, 76.497],
  ["M6", 163.856, 81.897],
  ["M6", 163.856, 87.297],
  ["M6", 163.856, 92.697],
  ["M6", 163.856, 98.097],
  ["M6", 163.856, 103.497],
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
  ["M6", 173.456, 60.297],
  ["M6", 173.456, 65.697],
  ["M6", 173.456, 71.097],
  ["M6", 173.456, 76.497],
  ["M6", 173.456, 81.897],
  ["M6", 173.456, 87.297],
  ["M6", 173.456, 92.697],
  ["M6", 173.456, 98.097],
  ["M6", 173.456, 103.497]]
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
  ["M6", 9.296, 59.913],
  ["M6", 9.296, 65.313],
  ["M6", 9.296, 70.713],
  ["M6", 9.296, 76.113],
  ["M6", 9.296, 81.513],
  ["M6", 9.296, 86.913],
  ["M6", 9.296, 92.313],
  ["M6", 9.296, 97.713],
  ["M6", 9.296, 103.113],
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
  ["M6", 18.896, 59.913],
  ["M6", 18.896, 65.313],
  ["M6", 18.896, 70.713],
  ["M6", 18.896, 76.113],
  ["M6", 18.896, 81.513],
  ["M6", 18.896, 86.913],
  ["M6", 18.896, 92.313],
  ["M6", 18.896, 97.713],
  ["M6", 18.896, 103.113],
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
  ["M6", 28.496, 59.913],
  ["M6", 28.496, 65.313],
  ["M6", 28.496, 70.713],
  ["M6", 28.496, 76.113],
  ["M6", 28.496, 81.513],
  ["M6", 28.496, 86.913],
  ["M6", 28.496, 92.313],
  ["M6", 28.496, 97.713],
  ["M6", 28.496, 103.113],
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
  ["M6", 38.096, 59.913],
  ["M6", 38.096, 65.313],
  ["M6", 38.096, 70.713],
  ["M6", 38.096, 76.113],
  ["M6", 38.096, 81.513],
  ["M6", 38.096, 86.913],
  ["M6", 38.096, 92.313],
  ["M6", 38.096, 97.713],
  ["M6", 38.096, 103.113],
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
  ["M6", 47.696, 59.913],
  ["M6", 47.696, 65.313],
  ["M6", 47.696, 70.713],
  ["M6", 47.696, 76.113],
  ["M6", 47.696, 81.513],
  ["M6", 47.696, 86.913],
  ["M6", 47.696, 92.313],
  ["M6", 47.696, 97.713],
  ["M6", 47.696, 103.113],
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
  ["M6", 57.296, 59.913],
  ["M6", 57.296, 65.313],
  ["M6", 57.296, 70.713],
  ["M6", 57.296, 76.113],
  ["M6", 57.296, 81.513],
  ["M6", 57.296, 86.913],
  ["M6", 57.296, 92.313],
  ["M6", 57.296, 97.713],
  ["M6", 57.296, 103.113],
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
  ["M6", 66.896, 59.913],
  ["M6", 66.896, 65.313],
  ["M6", 66.896, 70.713],
  ["M6", 66.896, 76.113],
  ["M6", 66.896, 81.513],
  ["M6", 66.896, 86.913],
  ["M6", 66.896, 92.313],
  ["M6", 66.896, 97.713],
  ["M6", 66.896, 103.113],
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
  ["M6", 76.496, 59.913],
  ["M6", 76.496, 65.313],
  ["M6", 76.496, 70.713],
  ["M6", 76.496, 76.113],
  ["M6", 76.496, 81.513],
  ["M6", 76.496, 86.913],
  ["M6", 76.496, 92.313],
  ["M6", 76.496, 97.713],
  ["M6", 76.496, 103.113],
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
  ["M6", 86.096, 59.913],
  ["M6", 86.096, 65.313],
  ["M6", 86.096, 70.713],
  ["M6", 86.096, 76.113],
  ["M6", 86.096, 81.513],
  ["M6", 86.096, 86.913],
  ["M6", 86.096, 92.313],
  ["M6", 86.096, 97.713],
  ["M6", 86.096, 103.113],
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
  ["M6", 95.696, 59.913],
  ["M6", 95.696, 65.313],
  ["M6", 95.696, 70.713],
  ["M6", 95.696, 76.113],
  ["M6", 95.696, 81.513],
  ["M6", 95.696, 86.913],
  ["M6", 95.696, 92.313],
  ["M6", 95.696, 97.713],
  ["M6", 95.696, 103.113],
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
  ["M6", 105.296, 59.913],
  ["M6", 105.296, 65.313],
  ["M6", 105.296, 70.713],
  ["M6", 105.296, 76.113],
  ["M6", 105.296, 81.513],
  ["M6", 105.296, 86.913],
  ["M6", 105.296, 92.313],
  ["M6", 105.296, 97.713],
  ["M6", 105.296, 103.113],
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
  ["M6", 114.896, 59.913],
  ["M6", 114.896, 65.313],
  ["M6", 114.896, 70.713],
  ["M6", 114.896, 76.113],
  ["M6", 114.896, 81.513],
  ["M6", 114.896, 86.913],
  ["M6", 114.896, 92.313],
  ["M6", 114.896, 97.713],
  ["M6", 114.896, 103.113],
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
  ["M6", 124.496, 59.913],
  ["M6", 124.496, 65.313],
  ["M6", 124.496, 70.713],
  ["M6", 124.496, 76.113],
  ["M6", 124.496, 81.513],
  ["M6", 124.496, 86.913],
  ["M6", 124.496, 92.313],
  ["M6", 124.496, 97.713],
  ["M6", 124.496, 103.113],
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
  ["M6", 134.096, 59.913],
  ["M6", 134.096, 65.313],
  ["M6", 134.096, 70.713],
  ["M6", 134.096, 76.113],
  ["M6", 134.096, 81.513],
  ["M6", 134.096, 86.913],
  ["M6", 134.096, 92.313],
  ["M6", 134.096, 97.713],
  ["M6", 134.096, 103.113],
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
  ["M6", 143.696, 59.913],
  ["M6", 143.696, 65.313],
  ["M6", 143.696, 70.713],
  ["M6", 143.696, 76.113],
  ["M6", 143.696, 81.513],
  ["M6", 143.696, 86.913],
  ["M6", 143.696, 92.313],
  ["M6", 143.696, 97.713],
  ["M6", 143.696, 103.113],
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
  ["M6", 153.296, 59.913],
  ["M6", 153.296, 65.313],
  ["M6", 153.296, 70.713],
  ["M6", 153.296, 76.113],
  ["M6", 153.296, 81.513],
  ["M6", 153.296, 86.913],
  ["M6", 153.296, 92.313],
  ["M6", 153.296, 97.713],
  ["M6", 153.296, 103.113],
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
  ["M6", 162.896, 59.913],
  ["M6", 162.896, 65.313],
  ["M6", 162.896, 70.713],
  ["M6", 162.896, 76.113],
  ["M6", 162.896, 81.513],
  ["M6", 162.896, 86.913],
  ["M6", 162.896, 92.313],
  ["M6", 162.896, 97.713],
  ["M6", 162.896, 103.113],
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
  ["M6", 172.496, 59.913],
  ["M6", 172.496, 65.313],
  ["M6", 172.496, 70.713],
  ["M6", 172.496, 76.113],
  ["M6", 172.496, 81.513],
  ["M6", 172.496, 86.913],
  ["M6", 172.496, 92.313],
  ["M6", 172.496, 97.713],
  ["M6", 172.496, 103.113]]
