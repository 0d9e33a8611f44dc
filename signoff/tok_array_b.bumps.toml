# Bumps of derivative B on the chip's checkerboard, 61.44 um apart in x and y, VDD and VSS alternating,
# VSS at the south-west corner: 11 x 5 sites, 27 VDD and 28 VSS on B's second floorplan. Each site stands
# between the VDD and VSS straps of every tenth M9 pair and every tenth M8 pair, so a bump feeds its own
# rail's M9 strap across a 12 um pad, as points 1 um apart along the strap. Printed by
# flow/top/bump_sources.py from B's power grid (build/tok_array_b/2_3_pdn.def).
[power]
sources.VDD = [["M9", 7.072, 79.408],
  ["M9", 7.072, 80.408],
  ["M9", 7.072, 81.408],
  ["M9", 7.072, 82.408],
  ["M9", 7.072, 83.408],
  ["M9", 7.072, 84.408],
  ["M9", 7.072, 85.408],
  ["M9", 7.072, 86.408],
  ["M9", 7.072, 87.408],
  ["M9", 7.072, 88.408],
  ["M9", 7.072, 89.408],
  ["M9", 7.072, 90.408],
  ["M9", 7.072, 91.408],
  ["M9", 7.072, 202.288],
  ["M9", 7.072, 203.288],
  ["M9", 7.072, 204.288],
  ["M9", 7.072, 205.288],
  ["M9", 7.072, 206.288],
  ["M9", 7.072, 207.288],
  ["M9", 7.072, 208.288],
  ["M9", 7.072, 209.288],
  ["M9", 7.072, 210.288],
  ["M9", 7.072, 211.288],
  ["M9", 7.072, 212.288],
  ["M9", 7.072, 213.288],
  ["M9", 7.072, 214.288],
  ["M9", 68.512, 17.968],
  ["M9", 68.512, 18.968],
  ["M9", 68.512, 19.968],
  ["M9", 68.512, 20.968],
  ["M9", 68.512, 21.968],
  ["M9", 68.512, 22.968],
  ["M9", 68.512, 23.968],
  ["M9", 68.512, 24.968],
  ["M9", 68.512, 25.968],
  ["M9", 68.512, 26.968],
  ["M9", 68.512, 27.968],
  ["M9", 68.512, 28.968],
  ["M9", 68.512, 29.968],
  ["M9", 68.512, 140.848],
  ["M9", 68.512, 141.848],
  ["M9", 68.512, 142.848],
  ["M9", 68.512, 143.848],
  ["M9", 68.512, 144.848],
  ["M9", 68.512, 145.848],
  ["M9", 68.512, 146.848],
  ["M9", 68.512, 147.848],
  ["M9", 68.512, 148.848],
  ["M9", 68.512, 149.848],
  ["M9", 68.512, 150.848],
  ["M9", 68.512, 151.848],
  ["M9", 68.512, 152.848],
  ["M9", 68.512, 263.728],
  ["M9", 68.512, 264.728],
  ["M9", 68.512, 265.728],
  ["M9", 68.512, 266.728],
  ["M9", 68.512, 267.728],
  ["M9", 68.512, 268.728],
  ["M9", 68.512, 269.728],
  ["M9", 68.512, 270.728],
  ["M9", 68.512, 271.728],
  ["M9", 68.512, 272.728],
  ["M9", 68.512, 273.728],
  ["M9", 68.512, 274.728],
  ["M9", 68.512, 275.728],
  ["M9", 129.952, 79.408],
  ["M9", 129.952, 80.408],
  ["M9", 129.952, 81.408],
  ["M9", 129.952, 82.408],
  ["M9", 129.952, 83.408],
  ["M9", 129.952, 84.408],
  ["M9", 129.952, 85.408],
  ["M9", 129.952, 86.408],
  ["M9", 129.952, 87.408],
  ["M9", 129.952, 88.408],
  ["M9", 129.952, 89.408],
  ["M9", 129.952, 90.408],
  ["M9", 129.952, 91.408],
  ["M9", 129.952, 202.288],
  ["M9", 129.952, 203.288],
  ["M9", 129.952, 204.288],
  ["M9", 129.952, 205.288],
  ["M9", 129.952, 206.288],
  ["M9", 129.952, 207.288],
  ["M9", 129.952, 208.288],
  ["M9", 129.952, 209.288],
  ["M9", 129.952, 210.288],
  ["M9", 129.952, 211.288],
  ["M9", 129.952, 212.288],
  ["M9", 129.952, 213.288],
  ["M9", 129.952, 214.288],
  ["M9", 191.392, 17.968],
  ["M9", 191.392, 18.968],
  ["M9", 191.392, 19.968],
  ["M9", 191.392, 20.968],
  ["M9", 191.392, 21.968],
  ["M9", 191.392, 22.968],
  ["M9", 191.392, 23.968],
  ["M9", 191.392, 24.968],
  ["M9", 191.392, 25.968],
  ["M9", 191.392, 26.968],
  ["M9", 191.392, 27.968],
  ["M9", 191.392, 28.968],
  ["M9", 191.392, 29.968],
  ["M9", 191.392, 140.848],
  ["M9", 191.392, 141.848],
  ["M9", 191.392, 142.848],
  ["M9", 191.392, 143.848],
  ["M9", 191.392, 144.848],
  ["M9", 191.392, 145.848],
  ["M9", 191.392, 146.848],
  ["M9", 191.392, 147.848],
  ["M9", 191.392, 148.848],
  ["M9", 191.392, 149.848],
  ["M9", 191.392, 150.848],
  ["M9", 191.392, 151.848],
  ["M9", 191.392, 152.848],
  ["M9", 191.392, 263.728],
  ["M9", 191.392, 264.728],
  ["M9", 191.392, 265.728],
  ["M9", 191.392, 266.728],
  ["M9", 191.392, 267.728],
  ["M9", 191.392, 268.728],
  ["M9", 191.392, 269.728],
  ["M9", 191.392, 270.728],
  ["M9", 191.392, 271.728],
  ["M9", 191.392, 272.728],
  ["M9", 191.392, 273.728],
  ["M9", 191.392, 274.728],
  ["M9", 191.392, 275.728],
  ["M9", 252.832, 79.408],
  ["M9", 252.832, 80.408],
  ["M9", 252.832, 81.408],
  ["M9", 252.832, 82.408],
  ["M9", 252.832, 83.408],
  ["M9", 252.832, 84.408],
  ["M9", 252.832, 85.408],
  ["M9", 252.832, 86.408],
  ["M9", 252.832, 87.408],
  ["M9", 252.832, 88.408],
  ["M9", 252.832, 89.408],
  ["M9", 252.832, 90.408],
  ["M9", 252.832, 91.408],
  ["M9", 252.832, 202.288],
  ["M9", 252.832, 203.288],
  ["M9", 252.832, 204.288],
  ["M9", 252.832, 205.288],
  ["M9", 252.832, 206.288],
  ["M9", 252.832, 207.288],
  ["M9", 252.832, 208.288],
  ["M9", 252.832, 209.288],
  ["M9", 252.832, 210.288],
  ["M9", 252.832, 211.288],
  ["M9", 252.832, 212.288],
  ["M9", 252.832, 213.288],
  ["M9", 252.832, 214.288],
  ["M9", 314.272, 17.968],
  ["M9", 314.272, 18.968],
  ["M9", 314.272, 19.968],
  ["M9", 314.272, 20.968],
  ["M9", 314.272, 21.968],
  ["M9", 314.272, 22.968],
  ["M9", 314.272, 23.968],
  ["M9", 314.272, 24.968],
  ["M9", 314.272, 25.968],
  ["M9", 314.272, 26.968],
  ["M9", 314.272, 27.968],
  ["M9", 314.272, 28.968],
  ["M9", 314.272, 29.968],
  ["M9", 314.272, 140.848],
  ["M9", 314.272, 141.848],
  ["M9", 314.272, 142.848],
  ["M9", 314.272, 143.848],
  ["M9", 314.272, 144.848],
  ["M9", 314.272, 145.848],
  ["M9", 314.272, 146.848],
  ["M9", 314.272, 147.848],
  ["M9", 314.272, 148.848],
  ["M9", 314.272, 149.848],
  ["M9", 314.272, 150.848],
  ["M9", 314.272, 151.848],
  ["M9", 314.272, 152.848],
  ["M9", 314.272, 263.728],
  ["M9", 314.272, 264.728],
  ["M9", 314.272, 265.728],
  ["M9", 314.272, 266.728],
  ["M9", 314.272, 267.728],
  ["M9", 314.272, 268.728],
  ["M9", 314.272, 269.728],
  ["M9", 314.272, 270.728],
  ["M9", 314.272, 271.728],
  ["M9", 314.272, 272.728],
  ["M9", 314.272, 273.728],
  ["M9", 314.272, 274.728],
  ["M9", 314.272, 275.728],
  ["M9", 375.712, 79.408],
  ["M9", 375.712, 80.408],
  ["M9", 375.712, 81.408],
  ["M9", 375.712, 82.408],
  ["M9", 375.712, 83.408],
  ["M9", 375.712, 84.408],
  ["M9", 375.712, 85.408],
  ["M9", 375.712, 86.408],
  ["M9", 375.712, 87.408],
  ["M9", 375.712, 88.408],
  ["M9", 375.712, 89.408],
  ["M9", 375.712, 90.408],
  ["M9", 375.712, 91.408],
  ["M9", 375.712, 202.288],
  ["M9", 375.712, 203.288],
  ["M9", 375.712, 204.288],
  ["M9", 375.712, 205.288],
  ["M9", 375.712, 206.288],
  ["M9", 375.712, 207.288],
  ["M9", 375.712, 208.288],
  ["M9", 375.712, 209.288],
  ["M9", 375.712, 210.288],
  ["M9", 375.712, 211.288],
  ["M9", 375.712, 212.288],
  ["M9", 375.712, 213.288],
  ["M9", 375.712, 214.288],
  ["M9", 437.152, 17.968],
  ["M9", 437.152, 18.968],
  ["M9", 437.152, 19.968],
  ["M9", 437.152, 20.968],
  ["M9", 437.152, 21.968],
  ["M9", 437.152, 22.968],
  ["M9", 437.152, 23.968],
  ["M9", 437.152, 24.968],
  ["M9", 437.152, 25.968],
  ["M9", 437.152, 26.968],
  ["M9", 437.152, 27.968],
  ["M9", 437.152, 28.968],
  ["M9", 437.152, 29.968],
  ["M9", 437.152, 140.848],
  ["M9", 437.152, 141.848],
  ["M9", 437.152, 142.848],
  ["M9", 437.152, 143.848],
  ["M9", 437.152, 144.848],
  ["M9", 437.152, 145.848],
  ["M9", 437.152, 146.848],
  ["M9", 437.152, 147.848],
  ["M9", 437.152, 148.848],
  ["M9", 437.152, 149.848],
  ["M9", 437.152, 150.848],
  ["M9", 437.152, 151.848],
  ["M9", 437.152, 152.848],
  ["M9", 437.152, 263.728],
  ["M9", 437.152, 264.728],
  ["M9", 437.152, 265.728],
  ["M9", 437.152, 266.728],
  ["M9", 437.152, 267.728],
  ["M9", 437.152, 268.728],
  ["M9", 437.152, 269.728],
  ["M9", 437.152, 270.728],
  ["M9", 437.152, 271.728],
  ["M9", 437.152, 272.728],
  ["M9", 437.152, 273.728],
  ["M9", 437.152, 274.728],
  ["M9", 437.152, 275.728],
  ["M9", 498.592, 79.408],
  ["M9", 498.592, 80.408],
  ["M9", 498.592, 81.408],
  ["M9", 498.592, 82.408],
  ["M9", 498.592, 83.408],
  ["M9", 498.592, 84.408],
  ["M9", 498.592, 85.408],
  ["M9", 498.592, 86.408],
  ["M9", 498.592, 87.408],
  ["M9", 498.592, 88.408],
  ["M9", 498.592, 89.408],
  ["M9", 498.592, 90.408],
  ["M9", 498.592, 91.408],
  ["M9", 498.592, 202.288],
  ["M9", 498.592, 203.288],
  ["M9", 498.592, 204.288],
  ["M9", 498.592, 205.288],
  ["M9", 498.592, 206.288],
  ["M9", 498.592, 207.288],
  ["M9", 498.592, 208.288],
  ["M9", 498.592, 209.288],
  ["M9", 498.592, 210.288],
  ["M9", 498.592, 211.288],
  ["M9", 498.592, 212.288],
  ["M9", 498.592, 213.288],
  ["M9", 498.592, 214.288],
  ["M9", 560.032, 17.968],
  ["M9", 560.032, 18.968],
  ["M9", 560.032, 19.968],
  ["M9", 560.032, 20.968],
  ["M9", 560.032, 21.968],
  ["M9", 560.032, 22.968],
  ["M9", 560.032, 23.968],
  ["M9", 560.032, 24.968],
  ["M9", 560.032, 25.968],
  ["M9", 560.032, 26.968],
  ["M9", 560.032, 27.968],
  ["M9", 560.032, 28.968],
  ["M9", 560.032, 29.968],
  ["M9", 560.032, 140.848],
  ["M9", 560.032, 141.848],
  ["M9", 560.032, 142.848],
  ["M9", 560.032, 143.848],
  ["M9", 560.032, 144.848],
  ["M9", 560.032, 145.848],
  ["M9", 560.032, 146.848],
  ["M9", 560.032, 147.848],
  ["M9", 560.032, 148.848],
  ["M9", 560.032, 149.848],
  ["M9", 560.032, 150.848],
  ["M9", 560.032, 151.848],
  ["M9", 560.032, 152.848],
  ["M9", 560.032, 263.728],
  ["M9", 560.032, 264.728],
  ["M9", 560.032, 265.728],
  ["M9", 560.032, 266.728],
  ["M9", 560.032, 267.728],
  ["M9", 560.032, 268.728],
  ["M9", 560.032, 269.728],
  ["M9", 560.032, 270.728],
  ["M9", 560.032, 271.728],
  ["M9", 560.032, 272.728],
  ["M9", 560.032, 273.728],
  ["M9", 560.032, 274.728],
  ["M9", 560.032, 275.728],
  ["M9", 621.472, 79.408],
  ["M9", 621.472, 80.408],
  ["M9", 621.472, 81.408],
  ["M9", 621.472, 82.408],
  ["M9", 621.472, 83.408],
  ["M9", 621.472, 84.408],
  ["M9", 621.472, 85.408],
  ["M9", 621.472, 86.408],
  ["M9", 621.472, 87.408],
  ["M9", 621.472, 88.408],
  ["M9", 621.472, 89.408],
  ["M9", 621.472, 90.408],
  ["M9", 621.472, 91.408],
  ["M9", 621.472, 202.288],
  ["M9", 621.472, 203.288],
  ["M9", 621.472, 204.288],
  ["M9", 621.472, 205.288],
  ["M9", 621.472, 206.288],
  ["M9", 621.472, 207.288],
  ["M9", 621.472, 208.288],
  ["M9", 621.472, 209.288],
  ["M9", 621.472, 210.288],
  ["M9", 621.472, 211.288],
  ["M9", 621.472, 212.288],
  ["M9", 621.472, 213.288],
  ["M9", 621.472, 214.288]]
sources.VSS = [["M9", 4.000, 17.968],
  ["M9", 4.000, 18.968],
  ["M9", 4.000, 19.968],
  ["M9", 4.000, 20.968],
  ["M9", 4.000, 21.968],
  ["M9", 4.000, 22.968],
  ["M9", 4.000, 23.968],
  ["M9", 4.000, 24.968],
  ["M9", 4.000, 25.968],
  ["M9", 4.000, 26.968],
  ["M9", 4.000, 27.968],
  ["M9", 4.000, 28.968],
  ["M9", 4.000, 29.968],
  ["M9", 4.000, 140.848],
  ["M9", 4.000, 141.848],
  ["M9", 4.000, 142.848],
  ["M9", 4.000, 143.848],
  ["M9", 4.000, 144.848],
  ["M9", 4.000, 145.848],
  ["M9", 4.000, 146.848],
  ["M9", 4.000, 147.848],
  ["M9", 4.000, 148.848],
  ["M9", 4.000, 149.848],
  ["M9", 4.000, 150.848],
  ["M9", 4.000, 151.848],
  ["M9", 4.000, 152.848],
  ["M9", 4.000, 263.728],
  ["M9", 4.000, 264.728],
  ["M9", 4.000, 265.728],
  ["M9", 4.000, 266.728],
  ["M9", 4.000, 267.728],
  ["M9", 4.000, 268.728],
  ["M9", 4.000, 269.728],
  ["M9", 4.000, 270.728],
  ["M9", 4.000, 271.728],
  ["M9", 4.000, 272.728],
  ["M9", 4.000, 273.728],
  ["M9", 4.000, 274.728],
  ["M9", 4.000, 275.728],
  ["M9", 65.440, 79.408],
  ["M9", 65.440, 80.408],
  ["M9", 65.440, 81.408],
  ["M9", 65.440, 82.408],
  ["M9", 65.440, 83.408],
  ["M9", 65.440, 84.408],
  ["M9", 65.440, 85.408],
  ["M9", 65.440, 86.408],
  ["M9", 65.440, 87.408],
  ["M9", 65.440, 88.408],
  ["M9", 65.440, 89.408],
  ["M9", 65.440, 90.408],
  ["M9", 65.440, 91.408],
  ["M9", 65.440, 202.288],
  ["M9", 65.440, 203.288],
  ["M9", 65.440, 204.288],
  ["M9", 65.440, 205.288],
  ["M9", 65.440, 206.288],
  ["M9", 65.440, 207.288],
  ["M9", 65.440, 208.288],
  ["M9", 65.440, 209.288],
  ["M9", 65.440, 210.288],
  ["M9", 65.440, 211.288],
  ["M9", 65.440, 212.288],
  ["M9", 65.440, 213.288],
  ["M9", 65.440, 214.288],
  ["M9", 126.880, 17.968],
  ["M9", 126.880, 18.968],
  ["M9", 126.880, 19.968],
  ["M9", 126.880, 20.968],
  ["M9", 126.880, 21.968],
  ["M9", 126.880, 22.968],
  ["M9", 126.880, 23.968],
  ["M9", 126.880, 24.968],
  ["M9", 126.880, 25.968],
  ["M9", 126.880, 26.968],
  ["M9", 126.880, 27.968],
  ["M9", 126.880, 28.968],
  ["M9", 126.880, 29.968],
  ["M9", 126.880, 140.848],
  ["M9", 126.880, 141.848],
  ["M9", 126.880, 142.848],
  ["M9", 126.880, 143.848],
  ["M9", 126.880, 144.848],
  ["M9", 126.880, 145.848],
  ["M9", 126.880, 146.848],
  ["M9", 126.880, 147.848],
  ["M9", 126.880, 148.848],
  ["M9", 126.880, 149.848],
  ["M9", 126.880, 150.848],
  ["M9", 126.880, 151.848],
  ["M9", 126.880, 152.848],
  ["M9", 126.880, 263.728],
  ["M9", 126.880, 264.728],
  ["M9", 126.880, 265.728],
  ["M9", 126.880, 266.728],
  ["M9", 126.880, 267.728],
  ["M9", 126.880, 268.728],
  ["M9", 126.880, 269.728],
  ["M9", 126.880, 270.728],
  ["M9", 126.880, 271.728],
  ["M9", 126.880, 272.728],
  ["M9", 126.880, 273.728],
  ["M9", 126.880, 274.728],
  ["M9", 126.880, 275.728],
  ["M9", 188.320, 79.408],
  ["M9", 188.320, 80.408],
  ["M9", 188.320, 81.408],
  ["M9", 188.320, 82.408],
  ["M9", 188.320, 83.408],
  ["M9", 188.320, 84.408],
  ["M9", 188.320, 85.408],
  ["M9", 188.320, 86.408],
  ["M9", 188.320, 87.408],
  ["M9", 188.320, 88.408],
  ["M9", 188.320, 89.408],
  ["M9", 188.320, 90.408],
  ["M9", 188.320, 91.408],
  ["M9", 188.320, 202.288],
  ["M9", 188.320, 203.288],
  ["M9", 188.320, 204.288],
  ["M9", 188.320, 205.288],
  ["M9", 188.320, 206.288],
  ["M9", 188.320, 207.288],
  ["M9", 188.320, 208.288],
  ["M9", 188.320, 209.288],
  ["M9", 188.320, 210.288],
  ["M9", 188.320, 211.288],
  ["M9", 188.320, 212.288],
  ["M9", 188.320, 213.288],
  ["M9", 188.320, 214.288],
  ["M9", 249.760, 17.968],
  ["M9", 249.760, 18.968],
  ["M9", 249.760, 19.968],
  ["M9", 249.760, 20.968],
  ["M9", 249.760, 21.968],
  ["M9", 249.760, 22.968],
  ["M9", 249.760, 23.968],
  ["M9", 249.760, 24.968],
  ["M9", 249.760, 25.968],
  ["M9", 249.760, 26.968],
  ["M9", 249.760, 27.968],
  ["M9", 249.760, 28.968],
  ["M9", 249.760, 29.968],
  ["M9", 249.760, 140.848],
  ["M9", 249.760, 141.848],
  ["M9", 249.760, 142.848],
  ["M9", 249.760, 143.848],
  ["M9", 249.760, 144.848],
  ["M9", 249.760, 145.848],
  ["M9", 249.760, 146.848],
  ["M9", 249.760, 147.848],
  ["M9", 249.760, 148.848],
  ["M9", 249.760, 149.848],
  ["M9", 249.760, 150.848],
  ["M9", 249.760, 151.848],
  ["M9", 249.760, 152.848],
  ["M9", 249.760, 263.728],
  ["M9", 249.760, 264.728],
  ["M9", 249.760, 265.728],
  ["M9", 249.760, 266.728],
  ["M9", 249.760, 267.728],
  ["M9", 249.760, 268.728],
  ["M9", 249.760, 269.728],
  ["M9", 249.760, 270.728],
  ["M9", 249.760, 271.728],
  ["M9", 249.760, 272.728],
  ["M9", 249.760, 273.728],
  ["M9", 249.760, 274.728],
  ["M9", 249.760, 275.728],
  ["M9", 311.200, 79.408],
  ["M9", 311.200, 80.408],
  ["M9", 311.200, 81.408],
  ["M9", 311.200, 82.408],
  ["M9", 311.200, 83.408],
  ["M9", 311.200, 84.408],
  ["M9", 311.200, 85.408],
  ["M9", 311.200, 86.408],
  ["M9", 311.200, 87.408],
  ["M9", 311.200, 88.408],
  ["M9", 311.200, 89.408],
  ["M9", 311.200, 90.408],
  ["M9", 311.200, 91.408],
  ["M9", 311.200, 202.288],
  ["M9", 311.200, 203.288],
  ["M9", 311.200, 204.288],
  ["M9", 311.200, 205.288],
  ["M9", 311.200, 206.288],
  ["M9", 311.200, 207.288],
  ["M9", 311.200, 208.288],
  ["M9", 311.200, 209.288],
  ["M9", 311.200, 210.288],
  ["M9", 311.200, 211.288],
  ["M9", 311.200, 212.288],
  ["M9", 311.200, 213.288],
  ["M9", 311.200, 214.288],
  ["M9", 372.640, 17.968],
  ["M9", 372.640, 18.968],
  ["M9", 372.640, 19.968],
  ["M9", 372.640, 20.968],
  ["M9", 372.640, 21.968],
  ["M9", 372.640, 22.968],
  ["M9", 372.640, 23.968],
  ["M9", 372.640, 24.968],
  ["M9", 372.640, 25.968],
  ["M9", 372.640, 26.968],
  ["M9", 372.640, 27.968],
  ["M9", 372.640, 28.968],
  ["M9", 372.640, 29.968],
  ["M9", 372.640, 140.848],
  ["M9", 372.640, 141.848],
  ["M9", 372.640, 142.848],
  ["M9", 372.640, 143.848],
  ["M9", 372.640, 144.848],
  ["M9", 372.640, 145.848],
  ["M9", 372.640, 146.848],
  ["M9", 372.640, 147.848],
  ["M9", 372.640, 148.848],
  ["M9", 372.640, 149.848],
  ["M9", 372.640, 150.848],
  ["M9", 372.640, 151.848],
  ["M9", 372.640, 152.848],
  ["M9", 372.640, 263.728],
  ["M9", 372.640, 264.728],
  ["M9", 372.640, 265.728],
  ["M9", 372.640, 266.728],
  ["M9", 372.640, 267.728],
  ["M9", 372.640, 268.728],
  ["M9", 372.640, 269.728],
  ["M9", 372.640, 270.728],
  ["M9", 372.640, 271.728],
  ["M9", 372.640, 272.728],
  ["M9", 372.640, 273.728],
  ["M9", 372.640, 274.728],
  ["M9", 372.640, 275.728],
  ["M9", 434.080, 79.408],
  ["M9", 434.080, 80.408],
  ["M9", 434.080, 81.408],
  ["M9", 434.080, 82.408],
  ["M9", 434.080, 83.408],
  ["M9", 434.080, 84.408],
  ["M9", 434.080, 85.408],
  ["M9", 434.080, 86.408],
  ["M9", 434.080, 87.408],
  ["M9", 434.080, 88.408],
  ["M9", 434.080, 89.408],
  ["M9", 434.080, 90.408],
  ["M9", 434.080, 91.408],
  ["M9", 434.080, 202.288],
  ["M9", 434.080, 203.288],
  ["M9", 434.080, 204.288],
  ["M9", 434.080, 205.288],
  ["M9", 434.080, 206.288],
  ["M9", 434.080, 207.288],
  ["M9", 434.080, 208.288],
  ["M9", 434.080, 209.288],
  ["M9", 434.080, 210.288],
  ["M9", 434.080, 211.288],
  ["M9", 434.080, 212.288],
  ["M9", 434.080, 213.288],
  ["M9", 434.080, 214.288],
  ["M9", 495.520, 17.968],
  ["M9", 495.520, 18.968],
  ["M9", 495.520, 19.968],
  ["M9", 495.520, 20.968],
  ["M9", 495.520, 21.968],
  ["M9", 495.520, 22.968],
  ["M9", 495.520, 23.968],
  ["M9", 495.520, 24.968],
  ["M9", 495.520, 25.968],
  ["M9", 495.520, 26.968],
  ["M9", 495.520, 27.968],
  ["M9", 495.520, 28.968],
  ["M9", 495.520, 29.968],
  ["M9", 495.520, 140.848],
  ["M9", 495.520, 141.848],
  ["M9", 495.520, 142.848],
  ["M9", 495.520, 143.848],
  ["M9", 495.520, 144.848],
  ["M9", 495.520, 145.848],
  ["M9", 495.520, 146.848],
  ["M9", 495.520, 147.848],
  ["M9", 495.520, 148.848],
  ["M9", 495.520, 149.848],
  ["M9", 495.520, 150.848],
  ["M9", 495.520, 151.848],
  ["M9", 495.520, 152.848],
  ["M9", 495.520, 263.728],
  ["M9", 495.520, 264.728],
  ["M9", 495.520, 265.728],
  ["M9", 495.520, 266.728],
  ["M9", 495.520, 267.728],
  ["M9", 495.520, 268.728],
  ["M9", 495.520, 269.728],
  ["M9", 495.520, 270.728],
  ["M9", 495.520, 271.728],
  ["M9", 495.520, 272.728],
  ["M9", 495.520, 273.728],
  ["M9", 495.520, 274.728],
  ["M9", 495.520, 275.728],
  ["M9", 556.960, 79.408],
  ["M9", 556.960, 80.408],
  ["M9", 556.960, 81.408],
  ["M9", 556.960, 82.408],
  ["M9", 556.960, 83.408],
  ["M9", 556.960, 84.408],
  ["M9", 556.960, 85.408],
  ["M9", 556.960, 86.408],
  ["M9", 556.960, 87.408],
  ["M9", 556.960, 88.408],
  ["M9", 556.960, 89.408],
  ["M9", 556.960, 90.408],
  ["M9", 556.960, 91.408],
  ["M9", 556.960, 202.288],
  ["M9", 556.960, 203.288],
  ["M9", 556.960, 204.288],
  ["M9", 556.960, 205.288],
  ["M9", 556.960, 206.288],
  ["M9", 556.960, 207.288],
  ["M9", 556.960, 208.288],
  ["M9", 556.960, 209.288],
  ["M9", 556.960, 210.288],
  ["M9", 556.960, 211.288],
  ["M9", 556.960, 212.288],
  ["M9", 556.960, 213.288],
  ["M9", 556.960, 214.288],
  ["M9", 618.400, 17.968],
  ["M9", 618.400, 18.968],
  ["M9", 618.400, 19.968],
  ["M9", 618.400, 20.968],
  ["M9", 618.400, 21.968],
  ["M9", 618.400, 22.968],
  ["M9", 618.400, 23.968],
  ["M9", 618.400, 24.968],
  ["M9", 618.400, 25.968],
  ["M9", 618.400, 26.968],
  ["M9", 618.400, 27.968],
  ["M9", 618.400, 28.968],
  ["M9", 618.400, 29.968],
  ["M9", 618.400, 140.848],
  ["M9", 618.400, 141.848],
  ["M9", 618.400, 142.848],
  ["M9", 618.400, 143.848],
  ["M9", 618.400, 144.848],
  ["M9", 618.400, 145.848],
  ["M9", 618.400, 146.848],
  ["M9", 618.400, 147.848],
  ["M9", 618.400, 148.848],
  ["M9", 618.400, 149.848],
  ["M9", 618.400, 150.848],
  ["M9", 618.400, 151.848],
  ["M9", 618.400, 152.848],
  ["M9", 618.400, 263.728],
  ["M9", 618.400, 264.728],
  ["M9", 618.400, 265.728],
  ["M9", 618.400, 266.728],
  ["M9", 618.400, 267.728],
  ["M9", 618.400, 268.728],
  ["M9", 618.400, 269.728],
  ["M9", 618.400, 270.728],
  ["M9", 618.400, 271.728],
  ["M9", 618.400, 272.728],
  ["M9", 618.400, 273.728],
  ["M9", 618.400, 274.728],
  ["M9", 618.400, 275.728]]
