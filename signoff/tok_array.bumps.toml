# Bumps on one checkerboard 61.44 um apart in x and y, VDD and VSS alternating, VSS at the south-west
# corner. Each site stands between the VDD and VSS straps of every tenth M9 pair and every tenth M8 pair,
# so a bump feeds its own rail's M9 strap across a 12 um pad, as points 1 um apart along the strap.
# The list is printed by flow/top/bump_sources.py from the array's power grid.
[power]
sources.VDD = [["M9", 7.072, 60.976],
  ["M9", 7.072, 61.976],
  ["M9", 7.072, 62.976],
  ["M9", 7.072, 63.976],
  ["M9", 7.072, 64.976],
  ["M9", 7.072, 65.976],
  ["M9", 7.072, 66.976],
  ["M9", 7.072, 67.976],
  ["M9", 7.072, 68.976],
  ["M9", 7.072, 69.976],
  ["M9", 7.072, 70.976],
  ["M9", 7.072, 71.976],
  ["M9", 7.072, 72.976],
  ["M9", 7.072, 183.856],
  ["M9", 7.072, 184.856],
  ["M9", 7.072, 185.856],
  ["M9", 7.072, 186.856],
  ["M9", 7.072, 187.856],
  ["M9", 7.072, 188.856],
  ["M9", 7.072, 189.856],
  ["M9", 7.072, 190.856],
  ["M9", 7.072, 191.856],
  ["M9", 7.072, 192.856],
  ["M9", 7.072, 193.856],
  ["M9", 7.072, 194.856],
  ["M9", 7.072, 195.856],
  ["M9", 7.072, 306.736],
  ["M9", 7.072, 307.736],
  ["M9", 7.072, 308.736],
  ["M9", 7.072, 309.736],
  ["M9", 7.072, 310.736],
  ["M9", 7.072, 311.736],
  ["M9", 7.072, 312.736],
  ["M9", 7.072, 313.736],
  ["M9", 7.072, 314.736],
  ["M9", 7.072, 315.736],
  ["M9", 7.072, 316.736],
  ["M9", 7.072, 317.736],
  ["M9", 7.072, 318.736],
  ["M9", 68.512, 0.536],
  ["M9", 68.512, 1.536],
  ["M9", 68.512, 2.536],
  ["M9", 68.512, 3.536],
  ["M9", 68.512, 4.536],
  ["M9", 68.512, 5.536],
  ["M9", 68.512, 6.536],
  ["M9", 68.512, 7.536],
  ["M9", 68.512, 8.536],
  ["M9", 68.512, 9.536],
  ["M9", 68.512, 10.536],
  ["M9", 68.512, 11.536],
  ["M9", 68.512, 122.416],
  ["M9", 68.512, 123.416],
  ["M9", 68.512, 124.416],
  ["M9", 68.512, 125.416],
  ["M9", 68.512, 126.416],
  ["M9", 68.512, 127.416],
  ["M9", 68.512, 128.416],
  ["M9", 68.512, 129.416],
  ["M9", 68.512, 130.416],
  ["M9", 68.512, 131.416],
  ["M9", 68.512, 132.416],
  ["M9", 68.512, 133.416],
  ["M9", 68.512, 134.416],
  ["M9", 68.512, 245.296],
  ["M9", 68.512, 246.296],
  ["M9", 68.512, 247.296],
  ["M9", 68.512, 248.296],
  ["M9", 68.512, 249.296],
  ["M9", 68.512, 250.296],
  ["M9", 68.512, 251.296],
  ["M9", 68.512, 252.296],
  ["M9", 68.512, 253.296],
  ["M9", 68.512, 254.296],
  ["M9", 68.512, 255.296],
  ["M9", 68.512, 256.296],
  ["M9", 68.512, 257.296],
  ["M9", 129.952, 60.976],
  ["M9", 129.952, 61.976],
  ["M9", 129.952, 62.976],
  ["M9", 129.952, 63.976],
  ["M9", 129.952, 64.976],
  ["M9", 129.952, 65.976],
  ["M9", 129.952, 66.976],
  ["M9", 129.952, 67.976],
  ["M9", 129.952, 68.976],
  ["M9", 129.952, 69.976],
  ["M9", 129.952, 70.976],
  ["M9", 129.952, 71.976],
  ["M9", 129.952, 72.976],
  ["M9", 129.952, 183.856],
  ["M9", 129.952, 184.856],
  ["M9", 129.952, 185.856],
  ["M9", 129.952, 186.856],
  ["M9", 129.952, 187.856],
  ["M9", 129.952, 188.856],
  ["M9", 129.952, 189.856],
  ["M9", 129.952, 190.856],
  ["M9", 129.952, 191.856],
  ["M9", 129.952, 192.856],
  ["M9", 129.952, 193.856],
  ["M9", 129.952, 194.856],
  ["M9", 129.952, 195.856],
  ["M9", 129.952, 306.736],
  ["M9", 129.952, 307.736],
  ["M9", 129.952, 308.736],
  ["M9", 129.952, 309.736],
  ["M9", 129.952, 310.736],
  ["M9", 129.952, 311.736],
  ["M9", 129.952, 312.736],
  ["M9", 129.952, 313.736],
  ["M9", 129.952, 314.736],
  ["M9", 129.952, 315.736],
  ["M9", 129.952, 316.736],
  ["M9", 129.952, 317.736],
  ["M9", 129.952, 318.736],
  ["M9", 191.392, 0.536],
  ["M9", 191.392, 1.536],
  ["M9", 191.392, 2.536],
  ["M9", 191.392, 3.536],
  ["M9", 191.392, 4.536],
  ["M9", 191.392, 5.536],
  ["M9", 191.392, 6.536],
  ["M9", 191.392, 7.536],
  ["M9", 191.392, 8.536],
  ["M9", 191.392, 9.536],
  ["M9", 191.392, 10.536],
  ["M9", 191.392, 11.536],
  ["M9", 191.392, 122.416],
  ["M9", 191.392, 123.416],
  ["M9", 191.392, 124.416],
  ["M9", 191.392, 125.416],
  ["M9", 191.392, 126.416],
  ["M9", 191.392, 127.416],
  ["M9", 191.392, 128.416],
  ["M9", 191.392, 129.416],
  ["M9", 191.392, 130.416],
  ["M9", 191.392, 131.416],
  ["M9", 191.392, 132.416],
  ["M9", 191.392, 133.416],
  ["M9", 191.392, 134.416],
  ["M9", 191.392, 245.296],
  ["M9", 191.392, 246.296],
  ["M9", 191.392, 247.296],
  ["M9", 191.392, 248.296],
  ["M9", 191.392, 249.296],
  ["M9", 191.392, 250.296],
  ["M9", 191.392, 251.296],
  ["M9", 191.392, 252.296],
  ["M9", 191.392, 253.296],
  ["M9", 191.392, 254.296],
  ["M9", 191.392, 255.296],
  ["M9", 191.392, 256.296],
  ["M9", 191.392, 257.296],
  ["M9", 252.832, 60.976],
  ["M9", 252.832, 61.976],
  ["M9", 252.832, 62.976],
  ["M9", 252.832, 63.976],
  ["M9", 252.832, 64.976],
  ["M9", 252.832, 65.976],
  ["M9", 252.832, 66.976],
  ["M9", 252.832, 67.976],
  ["M9", 252.832, 68.976],
  ["M9", 252.832, 69.976],
  ["M9", 252.832, 70.976],
  ["M9", 252.832, 71.976],
  ["M9", 252.832, 72.976],
  ["M9", 252.832, 183.856],
  ["M9", 252.832, 184.856],
  ["M9", 252.832, 185.856],
  ["M9", 252.832, 186.856],
  ["M9", 252.832, 187.856],
  ["M9", 252.832, 188.856],
  ["M9", 252.832, 189.856],
  ["M9", 252.832, 190.856],
  ["M9", 252.832, 191.856],
  ["M9", 252.832, 192.856],
  ["M9", 252.832, 193.856],
  ["M9", 252.832, 194.856],
  ["M9", 252.832, 195.856],
  ["M9", 252.832, 306.736],
  ["M9", 252.832, 307.736],
  ["M9", 252.832, 308.736],
  ["M9", 252.832, 309.736],
  ["M9", 252.832, 310.736],
  ["M9", 252.832, 311.736],
  ["M9", 252.832, 312.736],
  ["M9", 252.832, 313.736],
  ["M9", 252.832, 314.736],
  ["M9", 252.832, 315.736],
  ["M9", 252.832, 316.736],
  ["M9", 252.832, 317.736],
  ["M9", 252.832, 318.736],
  ["M9", 314.272, 0.536],
  ["M9", 314.272, 1.536],
  ["M9", 314.272, 2.536],
  ["M9", 314.272, 3.536],
  ["M9", 314.272, 4.536],
  ["M9", 314.272, 5.536],
  ["M9", 314.272, 6.536],
  ["M9", 314.272, 7.536],
  ["M9", 314.272, 8.536],
  ["M9", 314.272, 9.536],
  ["M9", 314.272, 10.536],
  ["M9", 314.272, 11.536],
  ["M9", 314.272, 122.416],
  ["M9", 314.272, 123.416],
  ["M9", 314.272, 124.416],
  ["M9", 314.272, 125.416],
  ["M9", 314.272, 126.416],
  ["M9", 314.272, 127.416],
  ["M9", 314.272, 128.416],
  ["M9", 314.272, 129.416],
  ["M9", 314.272, 130.416],
  ["M9", 314.272, 131.416],
  ["M9", 314.272, 132.416],
  ["M9", 314.272, 133.416],
  ["M9", 314.272, 134.416],
  ["M9", 314.272, 245.296],
  ["M9", 314.272, 246.296],
  ["M9", 314.272, 247.296],
  ["M9", 314.272, 248.296],
  ["M9", 314.272, 249.296],
  ["M9", 314.272, 250.296],
  ["M9", 314.272, 251.296],
  ["M9", 314.272, 252.296],
  ["M9", 314.272, 253.296],
  ["M9", 314.272, 254.296],
  ["M9", 314.272, 255.296],
  ["M9", 314.272, 256.296],
  ["M9", 314.272, 257.296],
  ["M9", 375.712, 60.976],
  ["M9", 375.712, 61.976],
  ["M9", 375.712, 62.976],
  ["M9", 375.712, 63.976],
  ["M9", 375.712, 64.976],
  ["M9", 375.712, 65.976],
  ["M9", 375.712, 66.976],
  ["M9", 375.712, 67.976],
  ["M9", 375.712, 68.976],
  ["M9", 375.712, 69.976],
  ["M9", 375.712, 70.976],
  ["M9", 375.712, 71.976],
  ["M9", 375.712, 72.976],
  ["M9", 375.712, 183.856],
  ["M9", 375.712, 184.856],
  ["M9", 375.712, 185.856],
  ["M9", 375.712, 186.856],
  ["M9", 375.712, 187.856],
  ["M9", 375.712, 188.856],
  ["M9", 375.712, 189.856],
  ["M9", 375.712, 190.856],
  ["M9", 375.712, 191.856],
  ["M9", 375.712, 192.856],
  ["M9", 375.712, 193.856],
  ["M9", 375.712, 194.856],
  ["M9", 375.712, 195.856],
  ["M9", 375.712, 306.736],
  ["M9", 375.712, 307.736],
  ["M9", 375.712, 308.736],
  ["M9", 375.712, 309.736],
  ["M9", 375.712, 310.736],
  ["M9", 375.712, 311.736],
  ["M9", 375.712, 312.736],
  ["M9", 375.712, 313.736],
  ["M9", 375.712, 314.736],
  ["M9", 375.712, 315.736],
  ["M9", 375.712, 316.736],
  ["M9", 375.712, 317.736],
  ["M9", 375.712, 318.736],
  ["M9", 437.152, 0.536],
  ["M9", 437.152, 1.536],
  ["M9", 437.152, 2.536],
  ["M9", 437.152, 3.536],
  ["M9", 437.152, 4.536],
  ["M9", 437.152, 5.536],
  ["M9", 437.152, 6.536],
  ["M9", 437.152, 7.536],
  ["M9", 437.152, 8.536],
  ["M9", 437.152, 9.536],
  ["M9", 437.152, 10.536],
  ["M9", 437.152, 11.536],
  ["M9", 437.152, 122.416],
  ["M9", 437.152, 123.416],
  ["M9", 437.152, 124.416],
  ["M9", 437.152, 125.416],
  ["M9", 437.152, 126.416],
  ["M9", 437.152, 127.416],
  ["M9", 437.152, 128.416],
  ["M9", 437.152, 129.416],
  ["M9", 437.152, 130.416],
  ["M9", 437.152, 131.416],
  ["M9", 437.152, 132.416],
  ["M9", 437.152, 133.416],
  ["M9", 437.152, 134.416],
  ["M9", 437.152, 245.296],
  ["M9", 437.152, 246.296],
  ["M9", 437.152, 247.296],
  ["M9", 437.152, 248.296],
  ["M9", 437.152, 249.296],
  ["M9", 437.152, 250.296],
  ["M9", 437.152, 251.296],
  ["M9", 437.152, 252.296],
  ["M9", 437.152, 253.296],
  ["M9", 437.152, 254.296],
  ["M9", 437.152, 255.296],
  ["M9", 437.152, 256.296],
  ["M9", 437.152, 257.296],
  ["M9", 498.592, 60.976],
  ["M9", 498.592, 61.976],
  ["M9", 498.592, 62.976],
  ["M9", 498.592, 63.976],
  ["M9", 498.592, 64.976],
  ["M9", 498.592, 65.976],
  ["M9", 498.592, 66.976],
  ["M9", 498.592, 67.976],
  ["M9", 498.592, 68.976],
  ["M9", 498.592, 69.976],
  ["M9", 498.592, 70.976],
  ["M9", 498.592, 71.976],
  ["M9", 498.592, 72.976],
  ["M9", 498.592, 183.856],
  ["M9", 498.592, 184.856],
  ["M9", 498.592, 185.856],
  ["M9", 498.592, 186.856],
  ["M9", 498.592, 187.856],
  ["M9", 498.592, 188.856],
  ["M9", 498.592, 189.856],
  ["M9", 498.592, 190.856],
  ["M9", 498.592, 191.856],
  ["M9", 498.592, 192.856],
  ["M9", 498.592, 193.856],
  ["M9", 498.592, 194.856],
  ["M9", 498.592, 195.856],
  ["M9", 498.592, 306.736],
  ["M9", 498.592, 307.736],
  ["M9", 498.592, 308.736],
  ["M9", 498.592, 309.736],
  ["M9", 498.592, 310.736],
  ["M9", 498.592, 311.736],
  ["M9", 498.592, 312.736],
  ["M9", 498.592, 313.736],
  ["M9", 498.592, 314.736],
  ["M9", 498.592, 315.736],
  ["M9", 498.592, 316.736],
  ["M9", 498.592, 317.736],
  ["M9", 498.592, 318.736],
  ["M9", 560.032, 0.536],
  ["M9", 560.032, 1.536],
  ["M9", 560.032, 2.536],
  ["M9", 560.032, 3.536],
  ["M9", 560.032, 4.536],
  ["M9", 560.032, 5.536],
  ["M9", 560.032, 6.536],
  ["M9", 560.032, 7.536],
  ["M9", 560.032, 8.536],
  ["M9", 560.032, 9.536],
  ["M9", 560.032, 10.536],
  ["M9", 560.032, 11.536],
  ["M9", 560.032, 122.416],
  ["M9", 560.032, 123.416],
  ["M9", 560.032, 124.416],
  ["M9", 560.032, 125.416],
  ["M9", 560.032, 126.416],
  ["M9", 560.032, 127.416],
  ["M9", 560.032, 128.416],
  ["M9", 560.032, 129.416],
  ["M9", 560.032, 130.416],
  ["M9", 560.032, 131.416],
  ["M9", 560.032, 132.416],
  ["M9", 560.032, 133.416],
  ["M9", 560.032, 134.416],
  ["M9", 560.032, 245.296],
  ["M9", 560.032, 246.296],
  ["M9", 560.032, 247.296],
  ["M9", 560.032, 248.296],
  ["M9", 560.032, 249.296],
  ["M9", 560.032, 250.296],
  ["M9", 560.032, 251.296],
  ["M9", 560.032, 252.296],
  ["M9", 560.032, 253.296],
  ["M9", 560.032, 254.296],
  ["M9", 560.032, 255.296],
  ["M9", 560.032, 256.296],
  ["M9", 560.032, 257.296],
  ["M9", 621.472, 60.976],
  ["M9", 621.472, 61.976],
  ["M9", 621.472, 62.976],
  ["M9", 621.472, 63.976],
  ["M9", 621.472, 64.976],
  ["M9", 621.472, 65.976],
  ["M9", 621.472, 66.976],
  ["M9", 621.472, 67.976],
  ["M9", 621.472, 68.976],
  ["M9", 621.472, 69.976],
  ["M9", 621.472, 70.976],
  ["M9", 621.472, 71.976],
  ["M9", 621.472, 72.976],
  ["M9", 621.472, 183.856],
  ["M9", 621.472, 184.856],
  ["M9", 621.472, 185.856],
  ["M9", 621.472, 186.856],
  ["M9", 621.472, 187.856],
  ["M9", 621.472, 188.856],
  ["M9", 621.472, 189.856],
  ["M9", 621.472, 190.856],
  ["M9", 621.472, 191.856],
  ["M9", 621.472, 192.856],
  ["M9", 621.472, 193.856],
  ["M9", 621.472, 194.856],
  ["M9", 621.472, 195.856],
  ["M9", 621.472, 306.736],
  ["M9", 621.472, 307.736],
  ["M9", 621.472, 308.736],
  ["M9", 621.472, 309.736],
  ["M9", 621.472, 310.736],
  ["M9", 621.472, 311.736],
  ["M9", 621.472, 312.736],
  ["M9", 621.472, 313.736],
  ["M9", 621.472, 314.736],
  ["M9", 621.472, 315.736],
  ["M9", 621.472, 316.736],
  ["M9", 621.472, 317.736],
  ["M9", 621.472, 318.736],
  ["M9", 682.912, 0.536],
  ["M9", 682.912, 1.536],
  ["M9", 682.912, 2.536],
  ["M9", 682.912, 3.536],
  ["M9", 682.912, 4.536],
  ["M9", 682.912, 5.536],
  ["M9", 682.912, 6.536],
  ["M9", 682.912, 7.536],
  ["M9", 682.912, 8.536],
  ["M9", 682.912, 9.536],
  ["M9", 682.912, 10.536],
  ["M9", 682.912, 11.536],
  ["M9", 682.912, 122.416],
  ["M9", 682.912, 123.416],
  ["M9", 682.912, 124.416],
  ["M9", 682.912, 125.416],
  ["M9", 682.912, 126.416],
  ["M9", 682.912, 127.416],
  ["M9", 682.912, 128.416],
  ["M9", 682.912, 129.416],
  ["M9", 682.912, 130.416],
  ["M9", 682.912, 131.416],
  ["M9", 682.912, 132.416],
  ["M9", 682.912, 133.416],
  ["M9", 682.912, 134.416],
  ["M9", 682.912, 245.296],
  ["M9", 682.912, 246.296],
  ["M9", 682.912, 247.296],
  ["M9", 682.912, 248.296],
  ["M9", 682.912, 249.296],
  ["M9", 682.912, 250.296],
  ["M9", 682.912, 251.296],
  ["M9", 682.912, 252.296],
  ["M9", 682.912, 253.296],
  ["M9", 682.912, 254.296],
  ["M9", 682.912, 255.296],
  ["M9", 682.912, 256.296],
  ["M9", 682.912, 257.296]]
sources.VSS = [["M9", 4.000, 0.536],
  ["M9", 4.000, 1.536],
  ["M9", 4.000, 2.536],
  ["M9", 4.000, 3.536],
  ["M9", 4.000, 4.536],
  ["M9", 4.000, 5.536],
  ["M9", 4.000, 6.536],
  ["M9", 4.000, 7.536],
  ["M9", 4.000, 8.536],
  ["M9", 4.000, 9.536],
  ["M9", 4.000, 10.536],
  ["M9", 4.000, 11.536],
  ["M9", 4.000, 122.416],
  ["M9", 4.000, 123.416],
  ["M9", 4.000, 124.416],
  ["M9", 4.000, 125.416],
  ["M9", 4.000, 126.416],
  ["M9", 4.000, 127.416],
  ["M9", 4.000, 128.416],
  ["M9", 4.000, 129.416],
  ["M9", 4.000, 130.416],
  ["M9", 4.000, 131.416],
  ["M9", 4.000, 132.416],
  ["M9", 4.000, 133.416],
  ["M9", 4.000, 134.416],
  ["M9", 4.000, 245.296],
  ["M9", 4.000, 246.296],
  ["M9", 4.000, 247.296],
  ["M9", 4.000, 248.296],
  ["M9", 4.000, 249.296],
  ["M9", 4.000, 250.296],
  ["M9", 4.000, 251.296],
  ["M9", 4.000, 252.296],
  ["M9", 4.000, 253.296],
  ["M9", 4.000, 254.296],
  ["M9", 4.000, 255.296],
  ["M9", 4.000, 256.296],
  ["M9", 4.000, 257.296],
  ["M9", 65.440, 60.976],
  ["M9", 65.440, 61.976],
  ["M9", 65.440, 62.976],
  ["M9", 65.440, 63.976],
  ["M9", 65.440, 64.976],
  ["M9", 65.440, 65.976],
  ["M9", 65.440, 66.976],
  ["M9", 65.440, 67.976],
  ["M9", 65.440, 68.976],
  ["M9", 65.440, 69.976],
  ["M9", 65.440, 70.976],
  ["M9", 65.440, 71.976],
  ["M9", 65.440, 72.976],
  ["M9", 65.440, 183.856],
  ["M9", 65.440, 184.856],
  ["M9", 65.440, 185.856],
  ["M9", 65.440, 186.856],
  ["M9", 65.440, 187.856],
  ["M9", 65.440, 188.856],
  ["M9", 65.440, 189.856],
  ["M9", 65.440, 190.856],
  ["M9", 65.440, 191.856],
  ["M9", 65.440, 192.856],
  ["M9", 65.440, 193.856],
  ["M9", 65.440, 194.856],
  ["M9", 65.440, 195.856],
  ["M9", 65.440, 306.736],
  ["M9", 65.440, 307.736],
  ["M9", 65.440, 308.736],
  ["M9", 65.440, 309.736],
  ["M9", 65.440, 310.736],
  ["M9", 65.440, 311.736],
  ["M9", 65.440, 312.736],
  ["M9", 65.440, 313.736],
  ["M9", 65.440, 314.736],
  ["M9", 65.440, 315.736],
  ["M9", 65.440, 316.736],
  ["M9", 65.440, 317.736],
  ["M9", 65.440, 318.736],
  ["M9", 126.880, 0.536],
  ["M9", 126.880, 1.536],
  ["M9", 126.880, 2.536],
  ["M9", 126.880, 3.536],
  ["M9", 126.880, 4.536],
  ["M9", 126.880, 5.536],
  ["M9", 126.880, 6.536],
  ["M9", 126.880, 7.536],
  ["M9", 126.880, 8.536],
  ["M9", 126.880, 9.536],
  ["M9", 126.880, 10.536],
  ["M9", 126.880, 11.536],
  ["M9", 126.880, 122.416],
  ["M9", 126.880, 123.416],
  ["M9", 126.880, 124.416],
  ["M9", 126.880, 125.416],
  ["M9", 126.880, 126.416],
  ["M9", 126.880, 127.416],
  ["M9", 126.880, 128.416],
  ["M9", 126.880, 129.416],
  ["M9", 126.880, 130.416],
  ["M9", 126.880, 131.416],
  ["M9", 126.880, 132.416],
  ["M9", 126.880, 133.416],
  ["M9", 126.880, 134.416],
  ["M9", 126.880, 245.296],
  ["M9", 126.880, 246.296],
  ["M9", 126.880, 247.296],
  ["M9", 126.880, 248.296],
  ["M9", 126.880, 249.296],
  ["M9", 126.880, 250.296],
  ["M9", 126.880, 251.296],
  ["M9", 126.880, 252.296],
  ["M9", 126.880, 253.296],
  ["M9", 126.880, 254.296],
  ["M9", 126.880, 255.296],
  ["M9", 126.880, 256.296],
  ["M9", 126.880, 257.296],
  ["M9", 188.320, 60.976],
  ["M9", 188.320, 61.976],
  ["M9", 188.320, 62.976],
  ["M9", 188.320, 63.976],
  ["M9", 188.320, 64.976],
  ["M9", 188.320, 65.976],
  ["M9", 188.320, 66.976],
  ["M9", 188.320, 67.976],
  ["M9", 188.320, 68.976],
  ["M9", 188.320, 69.976],
  ["M9", 188.320, 70.976],
  ["M9", 188.320, 71.976],
  ["M9", 188.320, 72.976],
  ["M9", 188.320, 183.856],
  ["M9", 188.320, 184.856],
  ["M9", 188.320, 185.856],
  ["M9", 188.320, 186.856],
  ["M9", 188.320, 187.856],
  ["M9", 188.320, 188.856],
  ["M9", 188.320, 189.856],
  ["M9", 188.320, 190.856],
  ["M9", 188.320, 191.856],
  ["M9", 188.320, 192.856],
  ["M9", 188.320, 193.856],
  ["M9", 188.320, 194.856],
  ["M9", 188.320, 195.856],
  ["M9", 188.320, 306.736],
  ["M9", 188.320, 307.736],
  ["M9", 188.320, 308.736],
  ["M9", 188.320, 309.736],
  ["M9", 188.320, 310.736],
  ["M9", 188.320, 311.736],
  ["M9", 188.320, 312.736],
  ["M9", 188.320, 313.736],
  ["M9", 188.320, 314.736],
  ["M9", 188.320, 315.736],
  ["M9", 188.320, 316.736],
  ["M9", 188.320, 317.736],
  ["M9", 188.320, 318.736],
  ["M9", 249.760, 0.536],
  ["M9", 249.760, 1.536],
  ["M9", 249.760, 2.536],
  ["M9", 249.760, 3.536],
  ["M9", 249.760, 4.536],
  ["M9", 249.760, 5.536],
  ["M9", 249.760, 6.536],
  ["M9", 249.760, 7.536],
  ["M9", 249.760, 8.536],
  ["M9", 249.760, 9.536],
  ["M9", 249.760, 10.536],
  ["M9", 249.760, 11.536],
  ["M9", 249.760, 122.416],
  ["M9", 249.760, 123.416],
  ["M9", 249.760, 124.416],
  ["M9", 249.760, 125.416],
  ["M9", 249.760, 126.416],
  ["M9", 249.760, 127.416],
  ["M9", 249.760, 128.416],
  ["M9", 249.760, 129.416],
  ["M9", 249.760, 130.416],
  ["M9", 249.760, 131.416],
  ["M9", 249.760, 132.416],
  ["M9", 249.760, 133.416],
  ["M9", 249.760, 134.416],
  ["M9", 249.760, 245.296],
  ["M9", 249.760, 246.296],
  ["M9", 249.760, 247.296],
  ["M9", 249.760, 248.296],
  ["M9", 249.760, 249.296],
  ["M9", 249.760, 250.296],
  ["M9", 249.760, 251.296],
  ["M9", 249.760, 252.296],
  ["M9", 249.760, 253.296],
  ["M9", 249.760, 254.296],
  ["M9", 249.760, 255.296],
  ["M9", 249.760, 256.296],
  ["M9", 249.760, 257.296],
  ["M9", 311.200, 60.976],
  ["M9", 311.200, 61.976],
  ["M9", 311.200, 62.976],
  ["M9", 311.200, 63.976],
  ["M9", 311.200, 64.976],
  ["M9", 311.200, 65.976],
  ["M9", 311.200, 66.976],
  ["M9", 311.200, 67.976],
  ["M9", 311.200, 68.976],
  ["M9", 311.200, 69.976],
  ["M9", 311.200, 70.976],
  ["M9", 311.200, 71.976],
  ["M9", 311.200, 72.976],
  ["M9", 311.200, 183.856],
  ["M9", 311.200, 184.856],
  ["M9", 311.200, 185.856],
  ["M9", 311.200, 186.856],
  ["M9", 311.200, 187.856],
  ["M9", 311.200, 188.856],
  ["M9", 311.200, 189.856],
  ["M9", 311.200, 190.856],
  ["M9", 311.200, 191.856],
  ["M9", 311.200, 192.856],
  ["M9", 311.200, 193.856],
  ["M9", 311.200, 194.856],
  ["M9", 311.200, 195.856],
  ["M9", 311.200, 306.736],
  ["M9", 311.200, 307.736],
  ["M9", 311.200, 308.736],
  ["M9", 311.200, 309.736],
  ["M9", 311.200, 310.736],
  ["M9", 311.200, 311.736],
  ["M9", 311.200, 312.736],
  ["M9", 311.200, 313.736],
  ["M9", 311.200, 314.736],
  ["M9", 311.200, 315.736],
  ["M9", 311.200, 316.736],
  ["M9", 311.200, 317.736],
  ["M9", 311.200, 318.736],
  ["M9", 372.640, 0.536],
  ["M9", 372.640, 1.536],
  ["M9", 372.640, 2.536],
  ["M9", 372.640, 3.536],
  ["M9", 372.640, 4.536],
  ["M9", 372.640, 5.536],
  ["M9", 372.640, 6.536],
  ["M9", 372.640, 7.536],
  ["M9", 372.640, 8.536],
  ["M9", 372.640, 9.536],
  ["M9", 372.640, 10.536],
  ["M9", 372.640, 11.536],
  ["M9", 372.640, 122.416],
  ["M9", 372.640, 123.416],
  ["M9", 372.640, 124.416],
  ["M9", 372.640, 125.416],
  ["M9", 372.640, 126.416],
  ["M9", 372.640, 127.416],
  ["M9", 372.640, 128.416],
  ["M9", 372.640, 129.416],
  ["M9", 372.640, 130.416],
  ["M9", 372.640, 131.416],
  ["M9", 372.640, 132.416],
  ["M9", 372.640, 133.416],
  ["M9", 372.640, 134.416],
  ["M9", 372.640, 245.296],
  ["M9", 372.640, 246.296],
  ["M9", 372.640, 247.296],
  ["M9", 372.640, 248.296],
  ["M9", 372.640, 249.296],
  ["M9", 372.640, 250.296],
  ["M9", 372.640, 251.296],
  ["M9", 372.640, 252.296],
  ["M9", 372.640, 253.296],
  ["M9", 372.640, 254.296],
  ["M9", 372.640, 255.296],
  ["M9", 372.640, 256.296],
  ["M9", 372.640, 257.296],
  ["M9", 434.080, 60.976],
  ["M9", 434.080, 61.976],
  ["M9", 434.080, 62.976],
  ["M9", 434.080, 63.976],
  ["M9", 434.080, 64.976],
  ["M9", 434.080, 65.976],
  ["M9", 434.080, 66.976],
  ["M9", 434.080, 67.976],
  ["M9", 434.080, 68.976],
  ["M9", 434.080, 69.976],
  ["M9", 434.080, 70.976],
  ["M9", 434.080, 71.976],
  ["M9", 434.080, 72.976],
  ["M9", 434.080, 183.856],
  ["M9", 434.080, 184.856],
  ["M9", 434.080, 185.856],
  ["M9", 434.080, 186.856],
  ["M9", 434.080, 187.856],
  ["M9", 434.080, 188.856],
  ["M9", 434.080, 189.856],
  ["M9", 434.080, 190.856],
  ["M9", 434.080, 191.856],
  ["M9", 434.080, 192.856],
  ["M9", 434.080, 193.856],
  ["M9", 434.080, 194.856],
  ["M9", 434.080, 195.856],
  ["M9", 434.080, 306.736],
  ["M9", 434.080, 307.736],
  ["M9", 434.080, 308.736],
  ["M9", 434.080, 309.736],
  ["M9", 434.080, 310.736],
  ["M9", 434.080, 311.736],
  ["M9", 434.080, 312.736],
  ["M9", 434.080, 313.736],
  ["M9", 434.080, 314.736],
  ["M9", 434.080, 315.736],
  ["M9", 434.080, 316.736],
  ["M9", 434.080, 317.736],
  ["M9", 434.080, 318.736],
  ["M9", 495.520, 0.536],
  ["M9", 495.520, 1.536],
  ["M9", 495.520, 2.536],
  ["M9", 495.520, 3.536],
  ["M9", 495.520, 4.536],
  ["M9", 495.520, 5.536],
  ["M9", 495.520, 6.536],
  ["M9", 495.520, 7.536],
  ["M9", 495.520, 8.536],
  ["M9", 495.520, 9.536],
  ["M9", 495.520, 10.536],
  ["M9", 495.520, 11.536],
  ["M9", 495.520, 122.416],
  ["M9", 495.520, 123.416],
  ["M9", 495.520, 124.416],
  ["M9", 495.520, 125.416],
  ["M9", 495.520, 126.416],
  ["M9", 495.520, 127.416],
  ["M9", 495.520, 128.416],
  ["M9", 495.520, 129.416],
  ["M9", 495.520, 130.416],
  ["M9", 495.520, 131.416],
  ["M9", 495.520, 132.416],
  ["M9", 495.520, 133.416],
  ["M9", 495.520, 134.416],
  ["M9", 495.520, 245.296],
  ["M9", 495.520, 246.296],
  ["M9", 495.520, 247.296],
  ["M9", 495.520, 248.296],
  ["M9", 495.520, 249.296],
  ["M9", 495.520, 250.296],
  ["M9", 495.520, 251.296],
  ["M9", 495.520, 252.296],
  ["M9", 495.520, 253.296],
  ["M9", 495.520, 254.296],
  ["M9", 495.520, 255.296],
  ["M9", 495.520, 256.296],
  ["M9", 495.520, 257.296],
  ["M9", 556.960, 60.976],
  ["M9", 556.960, 61.976],
  ["M9", 556.960, 62.976],
  ["M9", 556.960, 63.976],
  ["M9", 556.960, 64.976],
  ["M9", 556.960, 65.976],
  ["M9", 556.960, 66.976],
  ["M9", 556.960, 67.976],
  ["M9", 556.960, 68.976],
  ["M9", 556.960, 69.976],
  ["M9", 556.960, 70.976],
  ["M9", 556.960, 71.976],
  ["M9", 556.960, 72.976],
  ["M9", 556.960, 183.856],
  ["M9", 556.960, 184.856],
  ["M9", 556.960, 185.856],
  ["M9", 556.960, 186.856],
  ["M9", 556.960, 187.856],
  ["M9", 556.960, 188.856],
  ["M9", 556.960, 189.856],
  ["M9", 556.960, 190.856],
  ["M9", 556.960, 191.856],
  ["M9", 556.960, 192.856],
  ["M9", 556.960, 193.856],
  ["M9", 556.960, 194.856],
  ["M9", 556.960, 195.856],
  ["M9", 556.960, 306.736],
  ["M9", 556.960, 307.736],
  ["M9", 556.960, 308.736],
  ["M9", 556.960, 309.736],
  ["M9", 556.960, 310.736],
  ["M9", 556.960, 311.736],
  ["M9", 556.960, 312.736],
  ["M9", 556.960, 313.736],
  ["M9", 556.960, 314.736],
  ["M9", 556.960, 315.736],
  ["M9", 556.960, 316.736],
  ["M9", 556.960, 317.736],
  ["M9", 556.960, 318.736],
  ["M9", 618.400, 0.536],
  ["M9", 618.400, 1.536],
  ["M9", 618.400, 2.536],
  ["M9", 618.400, 3.536],
  ["M9", 618.400, 4.536],
  ["M9", 618.400, 5.536],
  ["M9", 618.400, 6.536],
  ["M9", 618.400, 7.536],
  ["M9", 618.400, 8.536],
  ["M9", 618.400, 9.536],
  ["M9", 618.400, 10.536],
  ["M9", 618.400, 11.536],
  ["M9", 618.400, 122.416],
  ["M9", 618.400, 123.416],
  ["M9", 618.400, 124.416],
  ["M9", 618.400, 125.416],
  ["M9", 618.400, 126.416],
  ["M9", 618.400, 127.416],
  ["M9", 618.400, 128.416],
  ["M9", 618.400, 129.416],
  ["M9", 618.400, 130.416],
  ["M9", 618.400, 131.416],
  ["M9", 618.400, 132.416],
  ["M9", 618.400, 133.416],
  ["M9", 618.400, 134.416],
  ["M9", 618.400, 245.296],
  ["M9", 618.400, 246.296],
  ["M9", 618.400, 247.296],
  ["M9", 618.400, 248.296],
  ["M9", 618.400, 249.296],
  ["M9", 618.400, 250.296],
  ["M9", 618.400, 251.296],
  ["M9", 618.400, 252.296],
  ["M9", 618.400, 253.296],
  ["M9", 618.400, 254.296],
  ["M9", 618.400, 255.296],
  ["M9", 618.400, 256.296],
  ["M9", 618.400, 257.296],
  ["M9", 679.840, 60.976],
  ["M9", 679.840, 61.976],
  ["M9", 679.840, 62.976],
  ["M9", 679.840, 63.976],
  ["M9", 679.840, 64.976],
  ["M9", 679.840, 65.976],
  ["M9", 679.840, 66.976],
  ["M9", 679.840, 67.976],
  ["M9", 679.840, 68.976],
  ["M9", 679.840, 69.976],
  ["M9", 679.840, 70.976],
  ["M9", 679.840, 71.976],
  ["M9", 679.840, 72.976],
  ["M9", 679.840, 183.856],
  ["M9", 679.840, 184.856],
  ["M9", 679.840, 185.856],
  ["M9", 679.840, 186.856],
  ["M9", 679.840, 187.856],
  ["M9", 679.840, 188.856],
  ["M9", 679.840, 189.856],
  ["M9", 679.840, 190.856],
  ["M9", 679.840, 191.856],
  ["M9", 679.840, 192.856],
  ["M9", 679.840, 193.856],
  ["M9", 679.840, 194.856],
  ["M9", 679.840, 195.856],
  ["M9", 679.840, 306.736],
  ["M9", 679.840, 307.736],
  ["M9", 679.840, 308.736],
  ["M9", 679.840, 309.736],
  ["M9", 679.840, 310.736],
  ["M9", 679.840, 311.736],
  ["M9", 679.840, 312.736],
  ["M9", 679.840, 313.736],
  ["M9", 679.840, 314.736],
  ["M9", 679.840, 315.736],
  ["M9", 679.840, 316.736],
  ["M9", 679.840, 317.736],
  ["M9", 679.840, 318.736]]
