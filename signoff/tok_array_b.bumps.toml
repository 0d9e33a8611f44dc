# Bumps of derivative B on the chip's checkerboard, 61.44 um apart in x and y, VDD and VSS alternating,
# VSS at the south-west corner: 25 a rail on B's die. Each site stands between the VDD and VSS straps of
# every tenth M9 pair and every tenth M8 pair, so a bump feeds its own rail's M9 strap across a 12 um pad,
# as points 1 um apart along the strap. Printed by flow/top/bump_sources.py from B's power grid.
[power]
sources.VDD = [["M9", 13.216, 73.264],
  ["M9", 13.216, 74.264],
  ["M9", 13.216, 75.264],
  ["M9", 13.216, 76.264],
  ["M9", 13.216, 77.264],
  ["M9", 13.216, 78.264],
  ["M9", 13.216, 79.264],
  ["M9", 13.216, 80.264],
  ["M9", 13.216, 81.264],
  ["M9", 13.216, 82.264],
  ["M9", 13.216, 83.264],
  ["M9", 13.216, 84.264],
  ["M9", 13.216, 85.264],
  ["M9", 13.216, 196.144],
  ["M9", 13.216, 197.144],
  ["M9", 13.216, 198.144],
  ["M9", 13.216, 199.144],
  ["M9", 13.216, 200.144],
  ["M9", 13.216, 201.144],
  ["M9", 13.216, 202.144],
  ["M9", 13.216, 203.144],
  ["M9", 13.216, 204.144],
  ["M9", 13.216, 205.144],
  ["M9", 13.216, 206.144],
  ["M9", 13.216, 207.144],
  ["M9", 13.216, 208.144],
  ["M9", 74.656, 11.824],
  ["M9", 74.656, 12.824],
  ["M9", 74.656, 13.824],
  ["M9", 74.656, 14.824],
  ["M9", 74.656, 15.824],
  ["M9", 74.656, 16.824],
  ["M9", 74.656, 17.824],
  ["M9", 74.656, 18.824],
  ["M9", 74.656, 19.824],
  ["M9", 74.656, 20.824],
  ["M9", 74.656, 21.824],
  ["M9", 74.656, 22.824],
  ["M9", 74.656, 23.824],
  ["M9", 74.656, 134.704],
  ["M9", 74.656, 135.704],
  ["M9", 74.656, 136.704],
  ["M9", 74.656, 137.704],
  ["M9", 74.656, 138.704],
  ["M9", 74.656, 139.704],
  ["M9", 74.656, 140.704],
  ["M9", 74.656, 141.704],
  ["M9", 74.656, 142.704],
  ["M9", 74.656, 143.704],
  ["M9", 74.656, 144.704],
  ["M9", 74.656, 145.704],
  ["M9", 74.656, 146.704],
  ["M9", 74.656, 257.584],
  ["M9", 74.656, 258.584],
  ["M9", 74.656, 259.584],
  ["M9", 74.656, 260.584],
  ["M9", 74.656, 261.584],
  ["M9", 74.656, 262.584],
  ["M9", 74.656, 263.584],
  ["M9", 74.656, 264.584],
  ["M9", 74.656, 265.584],
  ["M9", 74.656, 266.584],
  ["M9", 74.656, 267.584],
  ["M9", 74.656, 268.584],
  ["M9", 74.656, 269.584],
  ["M9", 136.096, 73.264],
  ["M9", 136.096, 74.264],
  ["M9", 136.096, 75.264],
  ["M9", 136.096, 76.264],
  ["M9", 136.096, 77.264],
  ["M9", 136.096, 78.264],
  ["M9", 136.096, 79.264],
  ["M9", 136.096, 80.264],
  ["M9", 136.096, 81.264],
  ["M9", 136.096, 82.264],
  ["M9", 136.096, 83.264],
  ["M9", 136.096, 84.264],
  ["M9", 136.096, 85.264],
  ["M9", 136.096, 196.144],
  ["M9", 136.096, 197.144],
  ["M9", 136.096, 198.144],
  ["M9", 136.096, 199.144],
  ["M9", 136.096, 200.144],
  ["M9", 136.096, 201.144],
  ["M9", 136.096, 202.144],
  ["M9", 136.096, 203.144],
  ["M9", 136.096, 204.144],
  ["M9", 136.096, 205.144],
  ["M9", 136.096, 206.144],
  ["M9", 136.096, 207.144],
  ["M9", 136.096, 208.144],
  ["M9", 197.536, 11.824],
  ["M9", 197.536, 12.824],
  ["M9", 197.536, 13.824],
  ["M9", 197.536, 14.824],
  ["M9", 197.536, 15.824],
  ["M9", 197.536, 16.824],
  ["M9", 197.536, 17.824],
  ["M9", 197.536, 18.824],
  ["M9", 197.536, 19.824],
  ["M9", 197.536, 20.824],
  ["M9", 197.536, 21.824],
  ["M9", 197.536, 22.824],
  ["M9", 197.536, 23.824],
  ["M9", 197.536, 134.704],
  ["M9", 197.536, 135.704],
  ["M9", 197.536, 136.704],
  ["M9", 197.536, 137.704],
  ["M9", 197.536, 138.704],
  ["M9", 197.536, 139.704],
  ["M9", 197.536, 140.704],
  ["M9", 197.536, 141.704],
  ["M9", 197.536, 142.704],
  ["M9", 197.536, 143.704],
  ["M9", 197.536, 144.704],
  ["M9", 197.536, 145.704],
  ["M9", 197.536, 146.704],
  ["M9", 197.536, 257.584],
  ["M9", 197.536, 258.584],
  ["M9", 197.536, 259.584],
  ["M9", 197.536, 260.584],
  ["M9", 197.536, 261.584],
  ["M9", 197.536, 262.584],
  ["M9", 197.536, 263.584],
  ["M9", 197.536, 264.584],
  ["M9", 197.536, 265.584],
  ["M9", 197.536, 266.584],
  ["M9", 197.536, 267.584],
  ["M9", 197.536, 268.584],
  ["M9", 197.536, 269.584],
  ["M9", 258.976, 73.264],
  ["M9", 258.976, 74.264],
  ["M9", 258.976, 75.264],
  ["M9", 258.976, 76.264],
  ["M9", 258.976, 77.264],
  ["M9", 258.976, 78.264],
  ["M9", 258.976, 79.264],
  ["M9", 258.976, 80.264],
  ["M9", 258.976, 81.264],
  ["M9", 258.976, 82.264],
  ["M9", 258.976, 83.264],
  ["M9", 258.976, 84.264],
  ["M9", 258.976, 85.264],
  ["M9", 258.976, 196.144],
  ["M9", 258.976, 197.144],
  ["M9", 258.976, 198.144],
  ["M9", 258.976, 199.144],
  ["M9", 258.976, 200.144],
  ["M9", 258.976, 201.144],
  ["M9", 258.976, 202.144],
  ["M9", 258.976, 203.144],
  ["M9", 258.976, 204.144],
  ["M9", 258.976, 205.144],
  ["M9", 258.976, 206.144],
  ["M9", 258.976, 207.144],
  ["M9", 258.976, 208.144],
  ["M9", 320.416, 11.824],
  ["M9", 320.416, 12.824],
  ["M9", 320.416, 13.824],
  ["M9", 320.416, 14.824],
  ["M9", 320.416, 15.824],
  ["M9", 320.416, 16.824],
  ["M9", 320.416, 17.824],
  ["M9", 320.416, 18.824],
  ["M9", 320.416, 19.824],
  ["M9", 320.416, 20.824],
  ["M9", 320.416, 21.824],
  ["M9", 320.416, 22.824],
  ["M9", 320.416, 23.824],
  ["M9", 320.416, 134.704],
  ["M9", 320.416, 135.704],
  ["M9", 320.416, 136.704],
  ["M9", 320.416, 137.704],
  ["M9", 320.416, 138.704],
  ["M9", 320.416, 139.704],
  ["M9", 320.416, 140.704],
  ["M9", 320.416, 141.704],
  ["M9", 320.416, 142.704],
  ["M9", 320.416, 143.704],
  ["M9", 320.416, 144.704],
  ["M9", 320.416, 145.704],
  ["M9", 320.416, 146.704],
  ["M9", 320.416, 257.584],
  ["M9", 320.416, 258.584],
  ["M9", 320.416, 259.584],
  ["M9", 320.416, 260.584],
  ["M9", 320.416, 261.584],
  ["M9", 320.416, 262.584],
  ["M9", 320.416, 263.584],
  ["M9", 320.416, 264.584],
  ["M9", 320.416, 265.584],
  ["M9", 320.416, 266.584],
  ["M9", 320.416, 267.584],
  ["M9", 320.416, 268.584],
  ["M9", 320.416, 269.584],
  ["M9", 381.856, 73.264],
  ["M9", 381.856, 74.264],
  ["M9", 381.856, 75.264],
  ["M9", 381.856, 76.264],
  ["M9", 381.856, 77.264],
  ["M9", 381.856, 78.264],
  ["M9", 381.856, 79.264],
  ["M9", 381.856, 80.264],
  ["M9", 381.856, 81.264],
  ["M9", 381.856, 82.264],
  ["M9", 381.856, 83.264],
  ["M9", 381.856, 84.264],
  ["M9", 381.856, 85.264],
  ["M9", 381.856, 196.144],
  ["M9", 381.856, 197.144],
  ["M9", 381.856, 198.144],
  ["M9", 381.856, 199.144],
  ["M9", 381.856, 200.144],
  ["M9", 381.856, 201.144],
  ["M9", 381.856, 202.144],
  ["M9", 381.856, 203.144],
  ["M9", 381.856, 204.144],
  ["M9", 381.856, 205.144],
  ["M9", 381.856, 206.144],
  ["M9", 381.856, 207.144],
  ["M9", 381.856, 208.144],
  ["M9", 443.296, 11.824],
  ["M9", 443.296, 12.824],
  ["M9", 443.296, 13.824],
  ["M9", 443.296, 14.824],
  ["M9", 443.296, 15.824],
  ["M9", 443.296, 16.824],
  ["M9", 443.296, 17.824],
  ["M9", 443.296, 18.824],
  ["M9", 443.296, 19.824],
  ["M9", 443.296, 20.824],
  ["M9", 443.296, 21.824],
  ["M9", 443.296, 22.824],
  ["M9", 443.296, 23.824],
  ["M9", 443.296, 134.704],
  ["M9", 443.296, 135.704],
  ["M9", 443.296, 136.704],
  ["M9", 443.296, 137.704],
  ["M9", 443.296, 138.704],
  ["M9", 443.296, 139.704],
  ["M9", 443.296, 140.704],
  ["M9", 443.296, 141.704],
  ["M9", 443.296, 142.704],
  ["M9", 443.296, 143.704],
  ["M9", 443.296, 144.704],
  ["M9", 443.296, 145.704],
  ["M9", 443.296, 146.704],
  ["M9", 443.296, 257.584],
  ["M9", 443.296, 258.584],
  ["M9", 443.296, 259.584],
  ["M9", 443.296, 260.584],
  ["M9", 443.296, 261.584],
  ["M9", 443.296, 262.584],
  ["M9", 443.296, 263.584],
  ["M9", 443.296, 264.584],
  ["M9", 443.296, 265.584],
  ["M9", 443.296, 266.584],
  ["M9", 443.296, 267.584],
  ["M9", 443.296, 268.584],
  ["M9", 443.296, 269.584],
  ["M9", 504.736, 73.264],
  ["M9", 504.736, 74.264],
  ["M9", 504.736, 75.264],
  ["M9", 504.736, 76.264],
  ["M9", 504.736, 77.264],
  ["M9", 504.736, 78.264],
  ["M9", 504.736, 79.264],
  ["M9", 504.736, 80.264],
  ["M9", 504.736, 81.264],
  ["M9", 504.736, 82.264],
  ["M9", 504.736, 83.264],
  ["M9", 504.736, 84.264],
  ["M9", 504.736, 85.264],
  ["M9", 504.736, 196.144],
  ["M9", 504.736, 197.144],
  ["M9", 504.736, 198.144],
  ["M9", 504.736, 199.144],
  ["M9", 504.736, 200.144],
  ["M9", 504.736, 201.144],
  ["M9", 504.736, 202.144],
  ["M9", 504.736, 203.144],
  ["M9", 504.736, 204.144],
  ["M9", 504.736, 205.144],
  ["M9", 504.736, 206.144],
  ["M9", 504.736, 207.144],
  ["M9", 504.736, 208.144],
  ["M9", 566.176, 11.824],
  ["M9", 566.176, 12.824],
  ["M9", 566.176, 13.824],
  ["M9", 566.176, 14.824],
  ["M9", 566.176, 15.824],
  ["M9", 566.176, 16.824],
  ["M9", 566.176, 17.824],
  ["M9", 566.176, 18.824],
  ["M9", 566.176, 19.824],
  ["M9", 566.176, 20.824],
  ["M9", 566.176, 21.824],
  ["M9", 566.176, 22.824],
  ["M9", 566.176, 23.824],
  ["M9", 566.176, 134.704],
  ["M9", 566.176, 135.704],
  ["M9", 566.176, 136.704],
  ["M9", 566.176, 137.704],
  ["M9", 566.176, 138.704],
  ["M9", 566.176, 139.704],
  ["M9", 566.176, 140.704],
  ["M9", 566.176, 141.704],
  ["M9", 566.176, 142.704],
  ["M9", 566.176, 143.704],
  ["M9", 566.176, 144.704],
  ["M9", 566.176, 145.704],
  ["M9", 566.176, 146.704],
  ["M9", 566.176, 257.584],
  ["M9", 566.176, 258.584],
  ["M9", 566.176, 259.584],
  ["M9", 566.176, 260.584],
  ["M9", 566.176, 261.584],
  ["M9", 566.176, 262.584],
  ["M9", 566.176, 263.584],
  ["M9", 566.176, 264.584],
  ["M9", 566.176, 265.584],
  ["M9", 566.176, 266.584],
  ["M9", 566.176, 267.584],
  ["M9", 566.176, 268.584],
  ["M9", 566.176, 269.584]]
sources.VSS = [["M9", 10.144, 11.824],
  ["M9", 10.144, 12.824],
  ["M9", 10.144, 13.824],
  ["M9", 10.144, 14.824],
  ["M9", 10.144, 15.824],
  ["M9", 10.144, 16.824],
  ["M9", 10.144, 17.824],
  ["M9", 10.144, 18.824],
  ["M9", 10.144, 19.824],
  ["M9", 10.144, 20.824],
  ["M9", 10.144, 21.824],
  ["M9", 10.144, 22.824],
  ["M9", 10.144, 23.824],
  ["M9", 10.144, 134.704],
  ["M9", 10.144, 135.704],
  ["M9", 10.144, 136.704],
  ["M9", 10.144, 137.704],
  ["M9", 10.144, 138.704],
  ["M9", 10.144, 139.704],
  ["M9", 10.144, 140.704],
  ["M9", 10.144, 141.704],
  ["M9", 10.144, 142.704],
  ["M9", 10.144, 143.704],
  ["M9", 10.144, 144.704],
  ["M9", 10.144, 145.704],
  ["M9", 10.144, 146.704],
  ["M9", 10.144, 257.584],
  ["M9", 10.144, 258.584],
  ["M9", 10.144, 259.584],
  ["M9", 10.144, 260.584],
  ["M9", 10.144, 261.584],
  ["M9", 10.144, 262.584],
  ["M9", 10.144, 263.584],
  ["M9", 10.144, 264.584],
  ["M9", 10.144, 265.584],
  ["M9", 10.144, 266.584],
  ["M9", 10.144, 267.584],
  ["M9", 10.144, 268.584],
  ["M9", 10.144, 269.584],
  ["M9", 71.584, 73.264],
  ["M9", 71.584, 74.264],
  ["M9", 71.584, 75.264],
  ["M9", 71.584, 76.264],
  ["M9", 71.584, 77.264],
  ["M9", 71.584, 78.264],
  ["M9", 71.584, 79.264],
  ["M9", 71.584, 80.264],
  ["M9", 71.584, 81.264],
  ["M9", 71.584, 82.264],
  ["M9", 71.584, 83.264],
  ["M9", 71.584, 84.264],
  ["M9", 71.584, 85.264],
  ["M9", 71.584, 196.144],
  ["M9", 71.584, 197.144],
  ["M9", 71.584, 198.144],
  ["M9", 71.584, 199.144],
  ["M9", 71.584, 200.144],
  ["M9", 71.584, 201.144],
  ["M9", 71.584, 202.144],
  ["M9", 71.584, 203.144],
  ["M9", 71.584, 204.144],
  ["M9", 71.584, 205.144],
  ["M9", 71.584, 206.144],
  ["M9", 71.584, 207.144],
  ["M9", 71.584, 208.144],
  ["M9", 133.024, 11.824],
  ["M9", 133.024, 12.824],
  ["M9", 133.024, 13.824],
  ["M9", 133.024, 14.824],
  ["M9", 133.024, 15.824],
  ["M9", 133.024, 16.824],
  ["M9", 133.024, 17.824],
  ["M9", 133.024, 18.824],
  ["M9", 133.024, 19.824],
  ["M9", 133.024, 20.824],
  ["M9", 133.024, 21.824],
  ["M9", 133.024, 22.824],
  ["M9", 133.024, 23.824],
  ["M9", 133.024, 134.704],
  ["M9", 133.024, 135.704],
  ["M9", 133.024, 136.704],
  ["M9", 133.024, 137.704],
  ["M9", 133.024, 138.704],
  ["M9", 133.024, 139.704],
  ["M9", 133.024, 140.704],
  ["M9", 133.024, 141.704],
  ["M9", 133.024, 142.704],
  ["M9", 133.024, 143.704],
  ["M9", 133.024, 144.704],
  ["M9", 133.024, 145.704],
  ["M9", 133.024, 146.704],
  ["M9", 133.024, 257.584],
  ["M9", 133.024, 258.584],
  ["M9", 133.024, 259.584],
  ["M9", 133.024, 260.584],
  ["M9", 133.024, 261.584],
  ["M9", 133.024, 262.584],
  ["M9", 133.024, 263.584],
  ["M9", 133.024, 264.584],
  ["M9", 133.024, 265.584],
  ["M9", 133.024, 266.584],
  ["M9", 133.024, 267.584],
  ["M9", 133.024, 268.584],
  ["M9", 133.024, 269.584],
  ["M9", 194.464, 73.264],
  ["M9", 194.464, 74.264],
  ["M9", 194.464, 75.264],
  ["M9", 194.464, 76.264],
  ["M9", 194.464, 77.264],
  ["M9", 194.464, 78.264],
  ["M9", 194.464, 79.264],
  ["M9", 194.464, 80.264],
  ["M9", 194.464, 81.264],
  ["M9", 194.464, 82.264],
  ["M9", 194.464, 83.264],
  ["M9", 194.464, 84.264],
  ["M9", 194.464, 85.264],
  ["M9", 194.464, 196.144],
  ["M9", 194.464, 197.144],
  ["M9", 194.464, 198.144],
  ["M9", 194.464, 199.144],
  ["M9", 194.464, 200.144],
  ["M9", 194.464, 201.144],
  ["M9", 194.464, 202.144],
  ["M9", 194.464, 203.144],
  ["M9", 194.464, 204.144],
  ["M9", 194.464, 205.144],
  ["M9", 194.464, 206.144],
  ["M9", 194.464, 207.144],
  ["M9", 194.464, 208.144],
  ["M9", 255.904, 11.824],
  ["M9", 255.904, 12.824],
  ["M9", 255.904, 13.824],
  ["M9", 255.904, 14.824],
  ["M9", 255.904, 15.824],
  ["M9", 255.904, 16.824],
  ["M9", 255.904, 17.824],
  ["M9", 255.904, 18.824],
  ["M9", 255.904, 19.824],
  ["M9", 255.904, 20.824],
  ["M9", 255.904, 21.824],
  ["M9", 255.904, 22.824],
  ["M9", 255.904, 23.824],
  ["M9", 255.904, 134.704],
  ["M9", 255.904, 135.704],
  ["M9", 255.904, 136.704],
  ["M9", 255.904, 137.704],
  ["M9", 255.904, 138.704],
  ["M9", 255.904, 139.704],
  ["M9", 255.904, 140.704],
  ["M9", 255.904, 141.704],
  ["M9", 255.904, 142.704],
  ["M9", 255.904, 143.704],
  ["M9", 255.904, 144.704],
  ["M9", 255.904, 145.704],
  ["M9", 255.904, 146.704],
  ["M9", 255.904, 257.584],
  ["M9", 255.904, 258.584],
  ["M9", 255.904, 259.584],
  ["M9", 255.904, 260.584],
  ["M9", 255.904, 261.584],
  ["M9", 255.904, 262.584],
  ["M9", 255.904, 263.584],
  ["M9", 255.904, 264.584],
  ["M9", 255.904, 265.584],
  ["M9", 255.904, 266.584],
  ["M9", 255.904, 267.584],
  ["M9", 255.904, 268.584],
  ["M9", 255.904, 269.584],
  ["M9", 317.344, 73.264],
  ["M9", 317.344, 74.264],
  ["M9", 317.344, 75.264],
  ["M9", 317.344, 76.264],
  ["M9", 317.344, 77.264],
  ["M9", 317.344, 78.264],
  ["M9", 317.344, 79.264],
  ["M9", 317.344, 80.264],
  ["M9", 317.344, 81.264],
  ["M9", 317.344, 82.264],
  ["M9", 317.344, 83.264],
  ["M9", 317.344, 84.264],
  ["M9", 317.344, 85.264],
  ["M9", 317.344, 196.144],
  ["M9", 317.344, 197.144],
  ["M9", 317.344, 198.144],
  ["M9", 317.344, 199.144],
  ["M9", 317.344, 200.144],
  ["M9", 317.344, 201.144],
  ["M9", 317.344, 202.144],
  ["M9", 317.344, 203.144],
  ["M9", 317.344, 204.144],
  ["M9", 317.344, 205.144],
  ["M9", 317.344, 206.144],
  ["M9", 317.344, 207.144],
  ["M9", 317.344, 208.144],
  ["M9", 378.784, 11.824],
  ["M9", 378.784, 12.824],
  ["M9", 378.784, 13.824],
  ["M9", 378.784, 14.824],
  ["M9", 378.784, 15.824],
  ["M9", 378.784, 16.824],
  ["M9", 378.784, 17.824],
  ["M9", 378.784, 18.824],
  ["M9", 378.784, 19.824],
  ["M9", 378.784, 20.824],
  ["M9", 378.784, 21.824],
  ["M9", 378.784, 22.824],
  ["M9", 378.784, 23.824],
  ["M9", 378.784, 134.704],
  ["M9", 378.784, 135.704],
  ["M9", 378.784, 136.704],
  ["M9", 378.784, 137.704],
  ["M9", 378.784, 138.704],
  ["M9", 378.784, 139.704],
  ["M9", 378.784, 140.704],
  ["M9", 378.784, 141.704],
  ["M9", 378.784, 142.704],
  ["M9", 378.784, 143.704],
  ["M9", 378.784, 144.704],
  ["M9", 378.784, 145.704],
  ["M9", 378.784, 146.704],
  ["M9", 378.784, 257.584],
  ["M9", 378.784, 258.584],
  ["M9", 378.784, 259.584],
  ["M9", 378.784, 260.584],
  ["M9", 378.784, 261.584],
  ["M9", 378.784, 262.584],
  ["M9", 378.784, 263.584],
  ["M9", 378.784, 264.584],
  ["M9", 378.784, 265.584],
  ["M9", 378.784, 266.584],
  ["M9", 378.784, 267.584],
  ["M9", 378.784, 268.584],
  ["M9", 378.784, 269.584],
  ["M9", 440.224, 73.264],
  ["M9", 440.224, 74.264],
  ["M9", 440.224, 75.264],
  ["M9", 440.224, 76.264],
  ["M9", 440.224, 77.264],
  ["M9", 440.224, 78.264],
  ["M9", 440.224, 79.264],
  ["M9", 440.224, 80.264],
  ["M9", 440.224, 81.264],
  ["M9", 440.224, 82.264],
  ["M9", 440.224, 83.264],
  ["M9", 440.224, 84.264],
  ["M9", 440.224, 85.264],
  ["M9", 440.224, 196.144],
  ["M9", 440.224, 197.144],
  ["M9", 440.224, 198.144],
  ["M9", 440.224, 199.144],
  ["M9", 440.224, 200.144],
  ["M9", 440.224, 201.144],
  ["M9", 440.224, 202.144],
  ["M9", 440.224, 203.144],
  ["M9", 440.224, 204.144],
  ["M9", 440.224, 205.144],
  ["M9", 440.224, 206.144],
  ["M9", 440.224, 207.144],
  ["M9", 440.224, 208.144],
  ["M9", 501.664, 11.824],
  ["M9", 501.664, 12.824],
  ["M9", 501.664, 13.824],
  ["M9", 501.664, 14.824],
  ["M9", 501.664, 15.824],
  ["M9", 501.664, 16.824],
  ["M9", 501.664, 17.824],
  ["M9", 501.664, 18.824],
  ["M9", 501.664, 19.824],
  ["M9", 501.664, 20.824],
  ["M9", 501.664, 21.824],
  ["M9", 501.664, 22.824],
  ["M9", 501.664, 23.824],
  ["M9", 501.664, 134.704],
  ["M9", 501.664, 135.704],
  ["M9", 501.664, 136.704],
  ["M9", 501.664, 137.704],
  ["M9", 501.664, 138.704],
  ["M9", 501.664, 139.704],
  ["M9", 501.664, 140.704],
  ["M9", 501.664, 141.704],
  ["M9", 501.664, 142.704],
  ["M9", 501.664, 143.704],
  ["M9", 501.664, 144.704],
  ["M9", 501.664, 145.704],
  ["M9", 501.664, 146.704],
  ["M9", 501.664, 257.584],
  ["M9", 501.664, 258.584],
  ["M9", 501.664, 259.584],
  ["M9", 501.664, 260.584],
  ["M9", 501.664, 261.584],
  ["M9", 501.664, 262.584],
  ["M9", 501.664, 263.584],
  ["M9", 501.664, 264.584],
  ["M9", 501.664, 265.584],
  ["M9", 501.664, 266.584],
  ["M9", 501.664, 267.584],
  ["M9", 501.664, 268.584],
  ["M9", 501.664, 269.584],
  ["M9", 563.104, 73.264],
  ["M9", 563.104, 74.264],
  ["M9", 563.104, 75.264],
  ["M9", 563.104, 76.264],
  ["M9", 563.104, 77.264],
  ["M9", 563.104, 78.264],
  ["M9", 563.104, 79.264],
  ["M9", 563.104, 80.264],
  ["M9", 563.104, 81.264],
  ["M9", 563.104, 82.264],
  ["M9", 563.104, 83.264],
  ["M9", 563.104, 84.264],
  ["M9", 563.104, 85.264],
  ["M9", 563.104, 196.144],
  ["M9", 563.104, 197.144],
  ["M9", 563.104, 198.144],
  ["M9", 563.104, 199.144],
  ["M9", 563.104, 200.144],
  ["M9", 563.104, 201.144],
  ["M9", 563.104, 202.144],
  ["M9", 563.104, 203.144],
  ["M9", 563.104, 204.144],
  ["M9", 563.104, 205.144],
  ["M9", 563.104, 206.144],
  ["M9", 563.104, 207.144],
  ["M9", 563.104, 208.144]]
