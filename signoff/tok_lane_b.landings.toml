# IR feed points of lane B: the array's M7 straps land on the lane's M6 supply pins every 9.6 um. These
# are the landings of the west column of B's second floorplan (x 69.888 um), whose last strap stops
# furthest short of a lane edge (8.91 um), so the lane is signed off with the longest unfed run. The lanes
# of row 0 stand mirrored and meet the same straps. Written by flow/lane/ir_sources.py from derivative B's
# routed array and the lane's DEF.
# The activity comes from the sustained workload, the counters run, in which the lane takes one beat per
# cycle with its outputs ready.
[power]
workload = "test=counters"
sources.VDD = [["M6", 0.272, 0.897],
  ["M6", 0.272, 6.297],
  ["M6", 0.272, 11.697],
  ["M6", 0.272, 17.097],
  ["M6", 0.272, 22.497],
  ["M6", 0.272, 27.897],
  ["M6", 0.272, 33.297],
  ["M6", 0.272, 38.697],
  ["M6", 0.272, 44.097],
  ["M6", 0.272, 49.497],
  ["M6", 0.272, 54.897],
  ["M6", 0.272, 60.297],
  ["M6", 0.272, 65.697],
  ["M6", 0.272, 71.097],
  ["M6", 0.272, 76.497],
  ["M6", 0.272, 81.897],
  ["M6", 0.272, 87.297],
  ["M6", 0.272, 92.697],
  ["M6", 0.272, 98.097],
  ["M6", 0.272, 103.497],
  ["M6", 9.872, 0.897],
  ["M6", 9.872, 6.297],
  ["M6", 9.872, 11.697],
  ["M6", 9.872, 17.097],
  ["M6", 9.872, 22.497],
  ["M6", 9.872, 27.897],
  ["M6", 9.872, 33.297],
  ["M6", 9.872, 38.697],
  ["M6", 9.872, 44.097],
  ["M6", 9.872, 49.497],
  ["M6", 9.872, 54.897],
  ["M6", 9.872, 60.297],
  ["M6", 9.872, 65.697],
  ["M6", 9.872, 71.097],
  ["M6", 9.872, 76.497],
  ["M6", 9.872, 81.897],
  ["M6", 9.872, 87.297],
  ["M6", 9.872, 92.697],
  ["M6", 9.872, 98.097],
  ["M6", 9.872, 103.497],
  ["M6", 19.472, 0.897],
  ["M6", 19.472, 6.297],
  ["M6", 19.472, 11.697],
  ["M6", 19.472, 17.097],
  ["M6", 19.472, 22.497],
  ["M6", 19.472, 27.897],
  ["M6", 19.472, 33.297],
  ["M6", 19.472, 38.697],
  ["M6", 19.472, 44.097],
  ["M6", 19.472, 49.497],
  ["M6", 19.472, 54.897],
  ["M6", 19.472, 60.297],
  ["M6", 19.472, 65.697],
  ["M6", 19.472, 71.097],
  ["M6", 19.472, 76.497],
  ["M6", 19.472, 81.897],
  ["M6", 19.472, 87.297],
  ["M6", 19.472, 92.697],
  ["M6", 19.472, 98.097],
  ["M6", 19.472, 103.497],
  ["M6", 29.072, 0.897],
  ["M6", 29.072, 6.297],
  ["M6", 29.072, 11.697],
  ["M6", 29.072, 17.097],
  ["M6", 29.072, 22.497],
  ["M6", 29.072, 27.897],
  ["M6", 29.072, 33.297],
  ["M6", 29.072, 38.697],
  ["M6", 29.072, 44.097],
  ["M6", 29.072, 49.497],
  ["M6", 29.072, 54.897],
  ["M6", 29.072, 60.297],
  ["M6", 29.072, 65.697],
  ["M6", 29.072, 71.097],
  ["M6", 29.072, 76.497],
  ["M6", 29.072, 81.897],
  ["M6", 29.072, 87.297],
  ["M6", 29.072, 92.697],
  ["M6", 29.072, 98.097],
  ["M6", 29.072, 103.497],
  ["M6", 38.672, 0.897],
  ["M6", 38.672, 6.297],
  ["M6", 38.672, 11.697],
  ["M6", 38.672, 17.097],
  ["M6", 38.672, 22.497],
  ["M6", 38.672, 27.897],
  ["M6", 38.672, 33.297],
  ["M6", 38.672, 38.697],
  ["M6", 38.672, 44.097],
  ["M6", 38.672, 49.497],
  ["M6", 38.672, 54.897],
  ["M6", 38.672, 60.297],
  ["M6", 38.672, 65.697],
  ["M6", 38.672, 71.097],
  ["M6", 38.672, 76.497],
  ["M6", 38.672, 81.897],
  ["M6", 38.672, 87.297],
  ["M6", 38.672, 92.697],
  ["M6", 38.672, 98.097],
  ["M6", 38.672, 103.497],
  ["M6", 48.272, 0.897],
  ["M6", 48.272, 6.297],
  ["M6", 48.272, 11.697],
  ["M6", 48.272, 17.097],
  ["M6", 48.272, 22.497],
  ["M6", 48.272, 27.897],
  ["M6", 48.272, 33.297],
  ["M6", 48.272, 38.697],
  ["M6", 48.272, 44.097],
  ["M6", 48.272, 49.497],
  ["M6", 48.272, 54.897],
  ["M6", 48.272, 60.297],
  ["M6", 48.272, 65.697],
  ["M6", 48.272, 71.097],
  ["M6", 48.272, 76.497],
  ["M6", 48.272, 81.897],
  ["M6", 48.272, 87.297],
  ["M6", 48.272, 92.697],
  ["M6", 48.272, 98.097],
  ["M6", 48.272, 103.497],
  ["M6", 57.872, 0.897],
  ["M6", 57.872, 6.297],
  ["M6", 57.872, 11.697],
  ["M6", 57.872, 17.097],
  ["M6", 57.872, 22.497],
  ["M6", 57.872, 27.897],
  ["M6", 57.872, 33.297],
  ["M6", 57.872, 38.697],
  ["M6", 57.872, 44.097],
  ["M6", 57.872, 49.497],
  ["M6", 57.872, 54.897],
  ["M6", 57.872, 60.297],
  ["M6", 57.872, 65.697],
  ["M6", 57.872, 71.097],
  ["M6", 57.872, 76.497],
  ["M6", 57.872, 81.897],
  ["M6", 57.872, 87.297],
  ["M6", 57.872, 92.697],
  ["M6", 57.872, 98.097],
  ["M6", 57.872, 103.497],
  ["M6", 67.472, 0.897],
  ["M6", 67.472, 6.297],
  ["M6", 67.472, 11.697],
  ["M6", 67.472, 17.097],
  ["M6", 67.472, 22.497],
  ["M6", 67.472, 27.897],
  ["M6", 67.472, 33.297],
  ["M6", 67.472, 38.697],
  ["M6", 67.472, 44.097],
  ["M6", 67.472, 49.497],
  ["M6", 67.472, 54.897],
  ["M6", 67.472, 60.297],
  ["M6", 67.472, 65.697],
  ["M6", 67.472, 71.097],
  ["M6", 67.472, 76.497],
  ["M6", 67.472, 81.897],
  ["M6", 67.472, 87.297],
  ["M6", 67.472, 92.697],
  ["M6", 67.472, 98.097],
  ["M6", 67.472, 103.497],
  ["M6", 77.072, 0.897],
  ["M6", 77.072, 6.297],
  ["M6", 77.072, 11.697],
  ["M6", 77.072, 17.097],
  ["M6", 77.072, 22.497],
  ["M6", 77.072, 27.897],
  ["M6", 77.072, 33.297],
  ["M6", 77.072, 38.697],
  ["M6", 77.072, 44.097],
  ["M6", 77.072, 49.497],
  ["M6", 77.072, 54.897],
  ["M6", 77.072, 60.297],
  ["M6", 77.072, 65.697],
  ["M6", 77.072, 71.097],
  ["M6", 77.072, 76.497],
  ["M6", 77.072, 81.897],
  ["M6", 77.072, 87.297],
  ["M6", 77.072, 92.697],
  ["M6", 77.072, 98.097],
  ["M6", 77.072, 103.497],
  ["M6", 86.672, 0.897],
  ["M6", 86.672, 6.297],
  ["M6", 86.672, 11.697],
  ["M6", 86.672, 17.097],
  ["M6", 86.672, 22.497],
  ["M6", 86.672, 27.897],
  ["M6", 86.672, 33.297],
  ["M6", 86.672, 38.697],
  ["M6", 86.672, 44.097],
  ["M6", 86.672, 49.497],
  ["M6", 86.672, 54.897],
  ["M6", 86.672, 60.297],
  ["M6", 86.672, 65.697],
  ["M6", 86.672, 71.097],
  ["M6", 86.672, 76.497],
  ["M6", 86.672, 81.897],
  ["M6", 86.672, 87.297],
  ["M6", 86.672, 92.697],
  ["M6", 86.672, 98.097],
  ["M6", 86.672, 103.497],
  ["M6", 96.272, 0.897],
  ["M6", 96.272, 6.297],
  ["M6", 96.272, 11.697],
  ["M6", 96.272, 17.097],
  ["M6", 96.272, 22.497],
  ["M6", 96.272, 27.897],
  ["M6", 96.272, 33.297],
  ["M6", 96.272, 38.697],
  ["M6", 96.272, 44.097],
  ["M6", 96.272, 49.497],
  ["M6", 96.272, 54.897],
  ["M6", 96.272, 60.297],
  ["M6", 96.272, 65.697],
  ["M6", 96.272, 71.097],
  ["M6", 96.272, 76.497],
  ["M6", 96.272, 81.897],
  ["M6", 96.272, 87.297],
  ["M6", 96.272, 92.697],
  ["M6", 96.272, 98.097],
  ["M6", 96.272, 103.497],
  ["M6", 105.872, 0.897],
  ["M6", 105.872, 6.297],
  ["M6", 105.872, 11.697],
  ["M6", 105.872, 17.097],
  ["M6", 105.872, 22.497],
  ["M6", 105.872, 27.897],
  ["M6", 105.872, 33.297],
  ["M6", 105.872, 38.697],
  ["M6", 105.872, 44.097],
  ["M6", 105.872, 49.497],
  ["M6", 105.872, 54.897],
  ["M6", 105.872, 60.297],
  ["M6", 105.872, 65.697],
  ["M6", 105.872, 71.097],
  ["M6", 105.872, 76.497],
  ["M6", 105.872, 81.897],
  ["M6", 105.872, 87.297],
  ["M6", 105.872, 92.697],
  ["M6", 105.872, 98.097],
  ["M6", 105.872, 103.497],
  ["M6", 115.472, 0.897],
  ["M6", 115.472, 6.297],
  ["M6", 115.472, 11.697],
  ["M6", 115.472, 17.097],
  ["M6", 115.472, 22.497],
  ["M6", 115.472, 27.897],
  ["M6", 115.472, 33.297],
  ["M6", 115.472, 38.697],
  ["M6", 115.472, 44.097],
  ["M6", 115.472, 49.497],
  ["M6", 115.472, 54.897],
  ["M6", 115.472, 60.297],
  ["M6", 115.472, 65.697],
  ["M6", 115.472, 71.097],
  ["M6", 115.472, 76.497],
  ["M6", 115.472, 81.897],
  ["M6", 115.472, 87.297],
  ["M6", 115.472, 92.697],
  ["M6", 115.472, 98.097],
  ["M6", 115.472, 103.497],
  ["M6", 125.072, 0.897],
  ["M6", 125.072, 6.297],
  ["M6", 125.072, 11.697],
  ["M6", 125.072, 17.097],
  ["M6", 125.072, 22.497],
  ["M6", 125.072, 27.897],
  ["M6", 125.072, 33.297],
  ["M6", 125.072, 38.697],
  ["M6", 125.072, 44.097],
  ["M6", 125.072, 49.497],
  ["M6", 125.072, 54.897],
  ["M6", 125.072, 60.297],
  ["M6", 125.072, 65.697],
  ["M6", 125.072, 71.097],
  ["M6", 125.072, 76.497],
  ["M6", 125.072, 81.897],
  ["M6", 125.072, 87.297],
  ["M6", 125.072, 92.697],
  ["M6", 125.072, 98.097],
  ["M6", 125.072, 103.497],
  ["M6", 134.672, 0.897],
  ["M6", 134.672, 6.297],
  ["M6", 134.672, 11.697],
  ["M6", 134.672, 17.097],
  ["M6", 134.672, 22.497],
  ["M6", 134.672, 27.897],
  ["M6", 134.672, 33.297],
  ["M6", 134.672, 38.697],
  ["M6", 134.672, 44.097],
  ["M6", 134.672, 49.497],
  ["M6", 134.672, 54.897],
  ["M6", 134.672, 60.297],
  ["M6", 134.672, 65.697],
  ["M6", 134.672, 71.097],
  ["M6", 134.672, 76.497],
  ["M6", 134.672, 81.897],
  ["M6", 134.672, 87.297],
  ["M6", 134.672, 92.697],
  ["M6", 134.672, 98.097],
  ["M6", 134.672, 103.497],
  ["M6", 144.272, 0.897],
  ["M6", 144.272, 6.297],
  ["M6", 144.272, 11.697],
  ["M6", 144.272, 17.097],
  ["M6", 144.272, 22.497],
  ["M6", 144.272, 27.897],
  ["M6", 144.272, 33.297],
  ["M6", 144.272, 38.697],
  ["M6", 144.272, 44.097],
  ["M6", 144.272, 49.497],
  ["M6", 144.272, 54.897],
  ["M6", 144.272, 60.297],
  ["M6", 144.272, 65.697],
  ["M6", 144.272, 71.097],
  ["M6", 144.272, 76.497],
  ["M6", 144.272, 81.897],
  ["M6", 144.272, 87.297],
  ["M6", 144.272, 92.697],
  ["M6", 144.272, 98.097],
  ["M6", 144.272, 103.497],
  ["M6", 153.872, 0.897],
  ["M6", 153.872, 6.297],
  ["M6", 153.872, 11.697],
  ["M6", 153.872, 17.097],
  ["M6", 153.872, 22.497],
  ["M6", 153.872, 27.897],
  ["M6", 153.872, 33.297],
  ["M6", 153.872, 38.697],
  ["M6", 153.872, 44.097],
  ["M6", 153.872, 49.497],
  ["M6", 153.872, 54.897],
  ["M6", 153.872, 60.297],
  ["M6", 153.872, 65.697],
  ["M6", 153.872, 71.097],
  ["M6", 153.872, 76.497],
  ["M6", 153.872, 81.897],
  ["M6", 153.872, 87.297],
  ["M6", 153.872, 92.697],
  ["M6", 153.872, 98.097],
  ["M6", 153.872, 103.497],
  ["M6", 163.472, 0.897],
  ["M6", 163.472, 6.297],
  ["M6", 163.472, 11.697],
  ["M6", 163.472, 17.097],
  ["M6", 163.472, 22.497],
  ["M6", 163.472, 27.897],
  ["M6", 163.472, 33.297],
  ["M6", 163.472, 38.697],
  ["M6", 163.472, 44.097],
  ["M6", 163.472, 49.497],
  ["M6", 163.472, 54.897],
  ["M6", 163.472, 60.297],
  ["M6", 163.472, 65.697],
  ["M6", 163.472, 71.097],
  ["M6", 163.472, 76.497],
  ["M6", 163.472, 81.897],
  ["M6", 163.472, 87.297],
  ["M6", 163.472, 92.697],
  ["M6", 163.472, 98.097],
  ["M6", 163.472, 103.497],
  ["M6", 173.072, 0.897],
  ["M6", 173.072, 6.297],
  ["M6", 173.072, 11.697],
  ["M6", 173.072, 17.097],
  ["M6", 173.072, 22.497],
  ["M6", 173.072, 27.897],
  ["M6", 173.072, 33.297],
  ["M6", 173.072, 38.697],
  ["M6", 173.072, 44.097],
  ["M6", 173.072, 49.497],
  ["M6", 173.072, 54.897],
  ["M6", 173.072, 60.297],
  ["M6", 173.072, 65.697],
  ["M6", 173.072, 71.097],
  ["M6", 173.072, 76.497],
  ["M6", 173.072, 81.897],
  ["M6", 173.072, 87.297],
  ["M6", 173.072, 92.697],
  ["M6", 173.072, 98.097],
  ["M6", 173.072, 103.497]]
sources.VSS = [["M6", 8.912, 0.513],
  ["M6", 8.912, 5.913],
  ["M6", 8.912, 11.313],
  ["M6", 8.912, 16.713],
  ["M6", 8.912, 22.113],
  ["M6", 8.912, 27.513],
  ["M6", 8.912, 32.913],
  ["M6", 8.912, 38.313],
  ["M6", 8.912, 43.713],
  ["M6", 8.912, 49.113],
  ["M6", 8.912, 54.513],
  ["M6", 8.912, 59.913],
  ["M6", 8.912, 65.313],
  ["M6", 8.912, 70.713],
  ["M6", 8.912, 76.113],
  ["M6", 8.912, 81.513],
  ["M6", 8.912, 86.913],
  ["M6", 8.912, 92.313],
  ["M6", 8.912, 97.713],
  ["M6", 8.912, 103.113],
  ["M6", 18.512, 0.513],
  ["M6", 18.512, 5.913],
  ["M6", 18.512, 11.313],
  ["M6", 18.512, 16.713],
  ["M6", 18.512, 22.113],
  ["M6", 18.512, 27.513],
  ["M6", 18.512, 32.913],
  ["M6", 18.512, 38.313],
  ["M6", 18.512, 43.713],
  ["M6", 18.512, 49.113],
  ["M6", 18.512, 54.513],
  ["M6", 18.512, 59.913],
  ["M6", 18.512, 65.313],
  ["M6", 18.512, 70.713],
  ["M6", 18.512, 76.113],
  ["M6", 18.512, 81.513],
  ["M6", 18.512, 86.913],
  ["M6", 18.512, 92.313],
  ["M6", 18.512, 97.713],
  ["M6", 18.512, 103.113],
  ["M6", 28.112, 0.513],
  ["M6", 28.112, 5.913],
  ["M6", 28.112, 11.313],
  ["M6", 28.112, 16.713],
  ["M6", 28.112, 22.113],
  ["M6", 28.112, 27.513],
  ["M6", 28.112, 32.913],
  ["M6", 28.112, 38.313],
  ["M6", 28.112, 43.713],
  ["M6", 28.112, 49.113],
  ["M6", 28.112, 54.513],
  ["M6", 28.112, 59.913],
  ["M6", 28.112, 65.313],
  ["M6", 28.112, 70.713],
  ["M6", 28.112, 76.113],
  ["M6", 28.112, 81.513],
  ["M6", 28.112, 86.913],
  ["M6", 28.112, 92.313],
  ["M6", 28.112, 97.713],
  ["M6", 28.112, 103.113],
  ["M6", 37.712, 0.513],
  ["M6", 37.712, 5.913],
  ["M6", 37.712, 11.313],
  ["M6", 37.712, 16.713],
  ["M6", 37.712, 22.113],
  ["M6", 37.712, 27.513],
  ["M6", 37.712, 32.913],
  ["M6", 37.712, 38.313],
  ["M6", 37.712, 43.713],
  ["M6", 37.712, 49.113],
  ["M6", 37.712, 54.513],
  ["M6", 37.712, 59.913],
  ["M6", 37.712, 65.313],
  ["M6", 37.712, 70.713],
  ["M6", 37.712, 76.113],
  ["M6", 37.712, 81.513],
  ["M6", 37.712, 86.913],
  ["M6", 37.712, 92.313],
  ["M6", 37.712, 97.713],
  ["M6", 37.712, 103.113],
  ["M6", 47.312, 0.513],
  ["M6", 47.312, 5.913],
  ["M6", 47.312, 11.313],
  ["M6", 47.312, 16.713],
  ["M6", 47.312, 22.113],
  ["M6", 47.312, 27.513],
  ["M6", 47.312, 32.913],
  ["M6", 47.312, 38.313],
  ["M6", 47.312, 43.713],
  ["M6", 47.312, 49.113],
  ["M6", 47.312, 54.513],
  ["M6", 47.312, 59.913],
  ["M6", 47.312, 65.313],
  ["M6", 47.312, 70.713],
  ["M6", 47.312, 76.113],
  ["M6", 47.312, 81.513],
  ["M6", 47.312, 86.913],
  ["M6", 47.312, 92.313],
  ["M6", 47.312, 97.713],
  ["M6", 47.312, 103.113],
  ["M6", 56.912, 0.513],
  ["M6", 56.912, 5.913],
  ["M6", 56.912, 11.313],
  ["M6", 56.912, 16.713],
  ["M6", 56.912, 22.113],
  ["M6", 56.912, 27.513],
  ["M6", 56.912, 32.913],
  ["M6", 56.912, 38.313],
  ["M6", 56.912, 43.713],
  ["M6", 56.912, 49.113],
  ["M6", 56.912, 54.513],
  ["M6", 56.912, 59.913],
  ["M6", 56.912, 65.313],
  ["M6", 56.912, 70.713],
  ["M6", 56.912, 76.113],
  ["M6", 56.912, 81.513],
  ["M6", 56.912, 86.913],
  ["M6", 56.912, 92.313],
  ["M6", 56.912, 97.713],
  ["M6", 56.912, 103.113],
  ["M6", 66.512, 0.513],
  ["M6", 66.512, 5.913],
  ["M6", 66.512, 11.313],
  ["M6", 66.512, 16.713],
  ["M6", 66.512, 22.113],
  ["M6", 66.512, 27.513],
  ["M6", 66.512, 32.913],
  ["M6", 66.512, 38.313],
  ["M6", 66.512, 43.713],
  ["M6", 66.512, 49.113],
  ["M6", 66.512, 54.513],
  ["M6", 66.512, 59.913],
  ["M6", 66.512, 65.313],
  ["M6", 66.512, 70.713],
  ["M6", 66.512, 76.113],
  ["M6", 66.512, 81.513],
  ["M6", 66.512, 86.913],
  ["M6", 66.512, 92.313],
  ["M6", 66.512, 97.713],
  ["M6", 66.512, 103.113],
  ["M6", 76.112, 0.513],
  ["M6", 76.112, 5.913],
  ["M6", 76.112, 11.313],
  ["M6", 76.112, 16.713],
  ["M6", 76.112, 22.113],
  ["M6", 76.112, 27.513],
  ["M6", 76.112, 32.913],
  ["M6", 76.112, 38.313],
  ["M6", 76.112, 43.713],
  ["M6", 76.112, 49.113],
  ["M6", 76.112, 54.513],
  ["M6", 76.112, 59.913],
  ["M6", 76.112, 65.313],
  ["M6", 76.112, 70.713],
  ["M6", 76.112, 76.113],
  ["M6", 76.112, 81.513],
  ["M6", 76.112, 86.913],
  ["M6", 76.112, 92.313],
  ["M6", 76.112, 97.713],
  ["M6", 76.112, 103.113],
  ["M6", 85.712, 0.513],
  ["M6", 85.712, 5.913],
  ["M6", 85.712, 11.313],
  ["M6", 85.712, 16.713],
  ["M6", 85.712, 22.113],
  ["M6", 85.712, 27.513],
  ["M6", 85.712, 32.913],
  ["M6", 85.712, 38.313],
  ["M6", 85.712, 43.713],
  ["M6", 85.712, 49.113],
  ["M6", 85.712, 54.513],
  ["M6", 85.712, 59.913],
  ["M6", 85.712, 65.313],
  ["M6", 85.712, 70.713],
  ["M6", 85.712, 76.113],
  ["M6", 85.712, 81.513],
  ["M6", 85.712, 86.913],
  ["M6", 85.712, 92.313],
  ["M6", 85.712, 97.713],
  ["M6", 85.712, 103.113],
  ["M6", 95.312, 0.513],
  ["M6", 95.312, 5.913],
  ["M6", 95.312, 11.313],
  ["M6", 95.312, 16.713],
  ["M6", 95.312, 22.113],
  ["M6", 95.312, 27.513],
  ["M6", 95.312, 32.913],
  ["M6", 95.312, 38.313],
  ["M6", 95.312, 43.713],
  ["M6", 95.312, 49.113],
  ["M6", 95.312, 54.513],
  ["M6", 95.312, 59.913],
  ["M6", 95.312, 65.313],
  ["M6", 95.312, 70.713],
  ["M6", 95.312, 76.113],
  ["M6", 95.312, 81.513],
  ["M6", 95.312, 86.913],
  ["M6", 95.312, 92.313],
  ["M6", 95.312, 97.713],
  ["M6", 95.312, 103.113],
  ["M6", 104.912, 0.513],
  ["M6", 104.912, 5.913],
  ["M6", 104.912, 11.313],
  ["M6", 104.912, 16.713],
  ["M6", 104.912, 22.113],
  ["M6", 104.912, 27.513],
  ["M6", 104.912, 32.913],
  ["M6", 104.912, 38.313],
  ["M6", 104.912, 43.713],
  ["M6", 104.912, 49.113],
  ["M6", 104.912, 54.513],
  ["M6", 104.912, 59.913],
  ["M6", 104.912, 65.313],
  ["M6", 104.912, 70.713],
  ["M6", 104.912, 76.113],
  ["M6", 104.912, 81.513],
  ["M6", 104.912, 86.913],
  ["M6", 104.912, 92.313],
  ["M6", 104.912, 97.713],
  ["M6", 104.912, 103.113],
  ["M6", 114.512, 0.513],
  ["M6", 114.512, 5.913],
  ["M6", 114.512, 11.313],
  ["M6", 114.512, 16.713],
  ["M6", 114.512, 22.113],
  ["M6", 114.512, 27.513],
  ["M6", 114.512, 32.913],
  ["M6", 114.512, 38.313],
  ["M6", 114.512, 43.713],
  ["M6", 114.512, 49.113],
  ["M6", 114.512, 54.513],
  ["M6", 114.512, 59.913],
  ["M6", 114.512, 65.313],
  ["M6", 114.512, 70.713],
  ["M6", 114.512, 76.113],
  ["M6", 114.512, 81.513],
  ["M6", 114.512, 86.913],
  ["M6", 114.512, 92.313],
  ["M6", 114.512, 97.713],
  ["M6", 114.512, 103.113],
  ["M6", 124.112, 0.513],
  ["M6", 124.112, 5.913],
  ["M6", 124.112, 11.313],
  ["M6", 124.112, 16.713],
  ["M6", 124.112, 22.113],
  ["M6", 124.112, 27.513],
  ["M6", 124.112, 32.913],
  ["M6", 124.112, 38.313],
  ["M6", 124.112, 43.713],
  ["M6", 124.112, 49.113],
  ["M6", 124.112, 54.513],
  ["M6", 124.112, 59.913],
  ["M6", 124.112, 65.313],
  ["M6", 124.112, 70.713],
  ["M6", 124.112, 76.113],
  ["M6", 124.112, 81.513],
  ["M6", 124.112, 86.913],
  ["M6", 124.112, 92.313],
  ["M6", 124.112, 97.713],
  ["M6", 124.112, 103.113],
  ["M6", 133.712, 0.513],
  ["M6", 133.712, 5.913],
  ["M6", 133.712, 11.313],
  ["M6", 133.712, 16.713],
  ["M6", 133.712, 22.113],
  ["M6", 133.712, 27.513],
  ["M6", 133.712, 32.913],
  ["M6", 133.712, 38.313],
  ["M6", 133.712, 43.713],
  ["M6", 133.712, 49.113],
  ["M6", 133.712, 54.513],
  ["M6", 133.712, 59.913],
  ["M6", 133.712, 65.313],
  ["M6", 133.712, 70.713],
  ["M6", 133.712, 76.113],
  ["M6", 133.712, 81.513],
  ["M6", 133.712, 86.913],
  ["M6", 133.712, 92.313],
  ["M6", 133.712, 97.713],
  ["M6", 133.712, 103.113],
  ["M6", 143.312, 0.513],
  ["M6", 143.312, 5.913],
  ["M6", 143.312, 11.313],
  ["M6", 143.312, 16.713],
  ["M6", 143.312, 22.113],
  ["M6", 143.312, 27.513],
  ["M6", 143.312, 32.913],
  ["M6", 143.312, 38.313],
  ["M6", 143.312, 43.713],
  ["M6", 143.312, 49.113],
  ["M6", 143.312, 54.513],
  ["M6", 143.312, 59.913],
  ["M6", 143.312, 65.313],
  ["M6", 143.312, 70.713],
  ["M6", 143.312, 76.113],
  ["M6", 143.312, 81.513],
  ["M6", 143.312, 86.913],
  ["M6", 143.312, 92.313],
  ["M6", 143.312, 97.713],
  ["M6", 143.312, 103.113],
  ["M6", 152.912, 0.513],
  ["M6", 152.912, 5.913],
  ["M6", 152.912, 11.313],
  ["M6", 152.912, 16.713],
  ["M6", 152.912, 22.113],
  ["M6", 152.912, 27.513],
  ["M6", 152.912, 32.913],
  ["M6", 152.912, 38.313],
  ["M6", 152.912, 43.713],
  ["M6", 152.912, 49.113],
  ["M6", 152.912, 54.513],
  ["M6", 152.912, 59.913],
  ["M6", 152.912, 65.313],
  ["M6", 152.912, 70.713],
  ["M6", 152.912, 76.113],
  ["M6", 152.912, 81.513],
  ["M6", 152.912, 86.913],
  ["M6", 152.912, 92.313],
  ["M6", 152.912, 97.713],
  ["M6", 152.912, 103.113],
  ["M6", 162.512, 0.513],
  ["M6", 162.512, 5.913],
  ["M6", 162.512, 11.313],
  ["M6", 162.512, 16.713],
  ["M6", 162.512, 22.113],
  ["M6", 162.512, 27.513],
  ["M6", 162.512, 32.913],
  ["M6", 162.512, 38.313],
  ["M6", 162.512, 43.713],
  ["M6", 162.512, 49.113],
  ["M6", 162.512, 54.513],
  ["M6", 162.512, 59.913],
  ["M6", 162.512, 65.313],
  ["M6", 162.512, 70.713],
  ["M6", 162.512, 76.113],
  ["M6", 162.512, 81.513],
  ["M6", 162.512, 86.913],
  ["M6", 162.512, 92.313],
  ["M6", 162.512, 97.713],
  ["M6", 162.512, 103.113],
  ["M6", 172.112, 0.513],
  ["M6", 172.112, 5.913],
  ["M6", 172.112, 11.313],
  ["M6", 172.112, 16.713],
  ["M6", 172.112, 22.113],
  ["M6", 172.112, 27.513],
  ["M6", 172.112, 32.913],
  ["M6", 172.112, 38.313],
  ["M6", 172.112, 43.713],
  ["M6", 172.112, 49.113],
  ["M6", 172.112, 54.513],
  ["M6", 172.112, 59.913],
  ["M6", 172.112, 65.313],
  ["M6", 172.112, 70.713],
  ["M6", 172.112, 76.113],
  ["M6", 172.112, 81.513],
  ["M6", 172.112, 86.913],
  ["M6", 172.112, 92.313],
  ["M6", 172.112, 97.713],
  ["M6", 172.112, 103.113]]
