# Written by flow/scripts/top_grid.tcl (section Bump sites) from the die and its M9 straps
[power]
sources.VDD = [
  ["M9", 7.000, 6.630],
  ["M9", 7.000, 9.630],
  ["M9", 7.000, 12.630],
  ["M9", 7.000, 15.630],
  ["M9", 7.000, 18.630],
  ["M9", 17.800, 6.630],
  ["M9", 17.800, 9.630],
  ["M9", 17.800, 12.630],
  ["M9", 17.800, 15.630],
  ["M9", 17.800, 18.630],
  ["M9", 7.000, 57.150],
  ["M9", 7.000, 60.150],
  ["M9", 7.000, 63.150],
  ["M9", 7.000, 66.150],
  ["M9", 7.000, 69.150],
  ["M9", 17.800, 57.150],
  ["M9", 17.800, 60.150],
  ["M9", 17.800, 63.150],
  ["M9", 17.800, 66.150],
  ["M9", 17.800, 69.150],
  ["M9", 7.000, 107.670],
  ["M9", 7.000, 110.670],
  ["M9", 7.000, 113.670],
  ["M9", 7.000, 116.670],
  ["M9", 7.000, 119.670],
  ["M9", 17.800, 107.670],
  ["M9", 17.800, 110.670],
  ["M9", 17.800, 113.670],
  ["M9", 17.800, 116.670],
  ["M9", 17.800, 119.670],
  ["M9", 7.000, 158.190],
  ["M9", 7.000, 161.190],
  ["M9", 7.000, 164.190],
  ["M9", 7.000, 167.190],
  ["M9", 7.000, 170.190],
  ["M9", 17.800, 158.190],
  ["M9", 17.800, 161.190],
  ["M9", 17.800, 164.190],
  ["M9", 17.800, 167.190],
  ["M9", 17.800, 170.190],
  ["M9", 7.000, 208.710],
  ["M9", 7.000, 211.710],
  ["M9", 7.000, 214.710],
  ["M9", 7.000, 217.710],
  ["M9", 7.000, 220.710],
  ["M9", 17.800, 208.710],
  ["M9", 17.800, 211.710],
  ["M9", 17.800, 214.710],
  ["M9", 17.800, 217.710],
  ["M9", 17.800, 220.710],
  ["M9", 7.000, 259.230],
  ["M9", 7.000, 262.230],
  ["M9", 7.000, 265.230],
  ["M9", 7.000, 268.230],
  ["M9", 7.000, 271.230],
  ["M9", 17.800, 259.230],
  ["M9", 17.800, 262.230],
  ["M9", 17.800, 265.230],
  ["M9", 17.800, 268.230],
  ["M9", 17.800, 271.230],
  ["M9", 7.000, 309.750],
  ["M9", 7.000, 312.750],
  ["M9", 7.000, 315.750],
  ["M9", 7.000, 318.750],
  ["M9", 7.000, 321.750],
  ["M9", 17.800, 309.750],
  ["M9", 17.800, 312.750],
  ["M9", 17.800, 315.750],
  ["M9", 17.800, 318.750],
  ["M9", 17.800, 321.750],
  ["M9", 7.000, 360.270],
  ["M9", 7.000, 363.270],
  ["M9", 7.000, 366.270],
  ["M9", 7.000, 369.270],
  ["M9", 7.000, 372.270],
  ["M9", 17.800, 360.270],
  ["M9", 17.800, 363.270],
  ["M9", 17.800, 366.270],
  ["M9", 17.800, 369.270],
  ["M9", 17.800, 372.270],
  ["M9", 7.000, 410.790],
  ["M9", 7.000, 413.790],
  ["M9", 7.000, 416.790],
  ["M9", 7.000, 419.790],
  ["M9", 7.000, 422.790],
  ["M9", 17.800, 410.790],
  ["M9", 17.800, 413.790],
  ["M9", 17.800, 416.790],
  ["M9", 17.800, 419.790],
  ["M9", 17.800, 422.790],
  ["M9", 50.200, 6.630],
  ["M9", 50.200, 9.630],
  ["M9", 50.200, 12.630],
  ["M9", 50.200, 15.630],
  ["M9", 50.200, 18.630],
  ["M9", 61.000, 6.630],
  ["M9", 61.000, 9.630],
  ["M9", 61.000, 12.630],
  ["M9", 61.000, 15.630],
  ["M9", 61.000, 18.630],
  ["M9", 50.200, 57.150],
  ["M9", 50.200, 60.150],
  ["M9", 50.200, 63.150],
  ["M9", 50.200, 66.150],
  ["M9", 50.200, 69.150],
  ["M9", 61.000, 57.150],
  ["M9", 61.000, 60.150],
  ["M9", 61.000, 63.150],
  ["M9", 61.000, 66.150],
  ["M9", 61.000, 69.150],
  ["M9", 50.200, 107.670],
  ["M9", 50.200, 110.670],
  ["M9", 50.200, 113.670],
  ["M9", 50.200, 116.670],
  ["M9", 50.200, 119.670],
  ["M9", 61.000, 107.670],
  ["M9", 61.000, 110.670],
  ["M9", 61.000, 113.670],
  ["M9", 61.000, 116.670],
  ["M9", 61.000, 119.670],
  ["M9", 50.200, 158.190],
  ["M9", 50.200, 161.190],
  ["M9", 50.200, 164.190],
  ["M9", 50.200, 167.190],
  ["M9", 50.200, 170.190],
  ["M9", 61.000, 158.190],
  ["M9", 61.000, 161.190],
  ["M9", 61.000, 164.190],
  ["M9", 61.000, 167.190],
  ["M9", 61.000, 170.190],
  ["M9", 50.200, 208.710],
  ["M9", 50.200, 211.710],
  ["M9", 50.200, 214.710],
  ["M9", 50.200, 217.710],
  ["M9", 50.200, 220.710],
  ["M9", 61.000, 208.710],
  ["M9", 61.000, 211.710],
  ["M9", 61.000, 214.710],
  ["M9", 61.000, 217.710],
  ["M9", 61.000, 220.710],
  ["M9", 50.200, 259.230],
  ["M9", 50.200, 262.230],
  ["M9", 50.200, 265.230],
  ["M9", 50.200, 268.230],
  ["M9", 50.200, 271.230],
  ["M9", 61.000, 259.230],
  ["M9", 61.000, 262.230],
  ["M9", 61.000, 265.230],
  ["M9", 61.000, 268.230],
  ["M9", 61.000, 271.230],
  ["M9", 50.200, 309.750],
  ["M9", 50.200, 312.750],
  ["M9", 50.200, 315.750],
  ["M9", 50.200, 318.750],
  ["M9", 50.200, 321.750],
  ["M9", 61.000, 309.750],
  ["M9", 61.000, 312.750],
  ["M9", 61.000, 315.750],
  ["M9", 61.000, 318.750],
  ["M9", 61.000, 321.750],
  ["M9", 50.200, 360.270],
  ["M9", 50.200, 363.270],
  ["M9", 50.200, 366.270],
  ["M9", 50.200, 369.270],
  ["M9", 50.200, 372.270],
  ["M9", 61.000, 360.270],
  ["M9", 61.000, 363.270],
  ["M9", 61.000, 366.270],
  ["M9", 61.000, 369.270],
  ["M9", 61.000, 372.270],
  ["M9", 50.200, 410.790],
  ["M9", 50.200, 413.790],
  ["M9", 50.200, 416.790],
  ["M9", 50.200, 419.790],
  ["M9", 50.200, 422.790],
  ["M9", 61.000, 410.790],
  ["M9", 61.000, 413.790],
  ["M9", 61.000, 416.790],
  ["M9", 61.000, 419.790],
  ["M9", 61.000, 422.790],
  ["M9", 104.200, 6.630],
  ["M9", 104.200, 9.630],
  ["M9", 104.200, 12.630],
  ["M9", 104.200, 15.630],
  ["M9", 104.200, 18.630],
  ["M9", 104.200, 57.150],
  ["M9", 104.200, 60.150],
  ["M9", 104.200, 63.150],
  ["M9", 104.200, 66.150],
  ["M9", 104.200, 69.150],
  ["M9", 104.200, 107.670],
  ["M9", 104.200, 110.670],
  ["M9", 104.200, 113.670],
  ["M9", 104.200, 116.670],
  ["M9", 104.200, 119.670],
  ["M9", 104.200, 158.190],
  ["M9", 104.200, 161.190],
  ["M9", 104.200, 164.190],
  ["M9", 104.200, 167.190],
  ["M9", 104.200, 170.190],
  ["M9", 104.200, 208.710],
  ["M9", 104.200, 211.710],
  ["M9", 104.200, 214.710],
  ["M9", 104.200, 217.710],
  ["M9", 104.200, 220.710],
  ["M9", 104.200, 259.230],
  ["M9", 104.200, 262.230],
  ["M9", 104.200, 265.230],
  ["M9", 104.200, 268.230],
  ["M9", 104.200, 271.230],
  ["M9", 104.200, 309.750],
  ["M9", 104.200, 312.750],
  ["M9", 104.200, 315.750],
  ["M9", 104.200, 318.750],
  ["M9", 104.200, 321.750],
  ["M9", 104.200, 360.270],
  ["M9", 104.200, 363.270],
  ["M9", 104.200, 366.270],
  ["M9", 104.200, 369.270],
  ["M9", 104.200, 372.270],
  ["M9", 104.200, 410.790],
  ["M9", 104.200, 413.790],
  ["M9", 104.200, 416.790],
  ["M9", 104.200, 419.790],
  ["M9", 104.200, 422.790],
  ["M9", 147.400, 6.630],
  ["M9", 147.400, 9.630],
  ["M9", 147.400, 12.630],
  ["M9", 147.400, 15.630],
  ["M9", 147.400, 18.630],
  ["M9", 147.400, 57.150],
  ["M9", 147.400, 60.150],
  ["M9", 147.400, 63.150],
  ["M9", 147.400, 66.150],
  ["M9", 147.400, 69.150],
  ["M9", 147.400, 107.670],
  ["M9", 147.400, 110.670],
  ["M9", 147.400, 113.670],
  ["M9", 147.400, 116.670],
  ["M9", 147.400, 119.670],
  ["M9", 147.400, 158.190],
  ["M9", 147.400, 161.190],
  ["M9", 147.400, 164.190],
  ["M9", 147.400, 167.190],
  ["M9", 147.400, 170.190],
  ["M9", 147.400, 208.710],
  ["M9", 147.400, 211.710],
  ["M9", 147.400, 214.710],
  ["M9", 147.400, 217.710],
  ["M9", 147.400, 220.710],
  ["M9", 147.400, 259.230],
  ["M9", 147.400, 262.230],
  ["M9", 147.400, 265.230],
  ["M9", 147.400, 268.230],
  ["M9", 147.400, 271.230],
  ["M9", 147.400, 309.750],
  ["M9", 147.400, 312.750],
  ["M9", 147.400, 315.750],
  ["M9", 147.400, 318.750],
  ["M9", 147.400, 321.750],
  ["M9", 147.400, 360.270],
  ["M9", 147.400, 363.270],
  ["M9", 147.400, 366.270],
  ["M9", 147.400, 369.270],
  ["M9", 147.400, 372.270],
  ["M9", 147.400, 410.790],
  ["M9", 147.400, 413.790],
  ["M9", 147.400, 416.790],
  ["M9", 147.400, 419.790],
  ["M9", 147.400, 422.790],
  ["M9", 190.600, 6.630],
  ["M9", 190.600, 9.630],
  ["M9", 190.600, 12.630],
  ["M9", 190.600, 15.630],
  ["M9", 190.600, 18.630],
  ["M9", 190.600, 57.150],
  ["M9", 190.600, 60.150],
  ["M9", 190.600, 63.150],
  ["M9", 190.600, 66.150],
  ["M9", 190.600, 69.150],
  ["M9", 190.600, 107.670],
  ["M9", 190.600, 110.670],
  ["M9", 190.600, 113.670],
  ["M9", 190.600, 116.670],
  ["M9", 190.600, 119.670],
  ["M9", 190.600, 158.190],
  ["M9", 190.600, 161.190],
  ["M9", 190.600, 164.190],
  ["M9", 190.600, 167.190],
  ["M9", 190.600, 170.190],
  ["M9", 190.600, 208.710],
  ["M9", 190.600, 211.710],
  ["M9", 190.600, 214.710],
  ["M9", 190.600, 217.710],
  ["M9", 190.600, 220.710],
  ["M9", 190.600, 259.230],
  ["M9", 190.600, 262.230],
  ["M9", 190.600, 265.230],
  ["M9", 190.600, 268.230],
  ["M9", 190.600, 271.230],
  ["M9", 190.600, 309.750],
  ["M9", 190.600, 312.750],
  ["M9", 190.600, 315.750],
  ["M9", 190.600, 318.750],
  ["M9", 190.600, 321.750],
  ["M9", 190.600, 360.270],
  ["M9", 190.600, 363.270],
  ["M9", 190.600, 366.270],
  ["M9", 190.600, 369.270],
  ["M9", 190.600, 372.270],
  ["M9", 190.600, 410.790],
  ["M9", 190.600, 413.790],
  ["M9", 190.600, 416.790],
  ["M9", 190.600, 419.790],
  ["M9", 190.600, 422.790],
]
sources.VSS = [
  ["M9", 36.400, 31.890],
  ["M9", 36.400, 34.890],
  ["M9", 36.400, 37.890],
  ["M9", 36.400, 40.890],
  ["M9", 36.400, 43.890],
  ["M9", 36.400, 82.410],
  ["M9", 36.400, 85.410],
  ["M9", 36.400, 88.410],
  ["M9", 36.400, 91.410],
  ["M9", 36.400, 94.410],
  ["M9", 36.400, 132.930],
  ["M9", 36.400, 135.930],
  ["M9", 36.400, 138.930],
  ["M9", 36.400, 141.930],
  ["M9", 36.400, 144.930],
  ["M9", 36.400, 183.450],
  ["M9", 36.400, 186.450],
  ["M9", 36.400, 189.450],
  ["M9", 36.400, 192.450],
  ["M9", 36.400, 195.450],
  ["M9", 36.400, 233.970],
  ["M9", 36.400, 236.970],
  ["M9", 36.400, 239.970],
  ["M9", 36.400, 242.970],
  ["M9", 36.400, 245.970],
  ["M9", 36.400, 284.490],
  ["M9", 36.400, 287.490],
  ["M9", 36.400, 290.490],
  ["M9", 36.400, 293.490],
  ["M9", 36.400, 296.490],
  ["M9", 36.400, 335.010],
  ["M9", 36.400, 338.010],
  ["M9", 36.400, 341.010],
  ["M9", 36.400, 344.010],
  ["M9", 36.400, 347.010],
  ["M9", 36.400, 385.530],
  ["M9", 36.400, 388.530],
  ["M9", 36.400, 391.530],
  ["M9", 36.400, 394.530],
  ["M9", 36.400, 397.530],
  ["M9", 36.400, 436.050],
  ["M9", 36.400, 439.050],
  ["M9", 36.400, 442.050],
  ["M9", 36.400, 445.050],
  ["M9", 36.400, 448.050],
  ["M9", 79.600, 31.890],
  ["M9", 79.600, 34.890],
  ["M9", 79.600, 37.890],
  ["M9", 79.600, 40.890],
  ["M9", 79.600, 43.890],
  ["M9", 79.600, 82.410],
  ["M9", 79.600, 85.410],
  ["M9", 79.600, 88.410],
  ["M9", 79.600, 91.410],
  ["M9", 79.600, 94.410],
  ["M9", 79.600, 132.930],
  ["M9", 79.600, 135.930],
  ["M9", 79.600, 138.930],
  ["M9", 79.600, 141.930],
  ["M9", 79.600, 144.930],
  ["M9", 79.600, 183.450],
  ["M9", 79.600, 186.450],
  ["M9", 79.600, 189.450],
  ["M9", 79.600, 192.450],
  ["M9", 79.600, 195.450],
  ["M9", 79.600, 233.970],
  ["M9", 79.600, 236.970],
  ["M9", 79.600, 239.970],
  ["M9", 79.600, 242.970],
  ["M9", 79.600, 245.970],
  ["M9", 79.600, 284.490],
  ["M9", 79.600, 287.490],
  ["M9", 79.600, 290.490],
  ["M9", 79.600, 293.490],
  ["M9", 79.600, 296.490],
  ["M9", 79.600, 335.010],
  ["M9", 79.600, 338.010],
  ["M9", 79.600, 341.010],
  ["M9", 79.600, 344.010],
  ["M9", 79.600, 347.010],
  ["M9", 79.600, 385.530],
  ["M9", 79.600, 388.530],
  ["M9", 79.600, 391.530],
  ["M9", 79.600, 394.530],
  ["M9", 79.600, 397.530],
  ["M9", 79.600, 436.050],
  ["M9", 79.600, 439.050],
  ["M9", 79.600, 442.050],
  ["M9", 79.600, 445.050],
  ["M9", 79.600, 448.050],
  ["M9", 122.800, 31.890],
  ["M9", 122.800, 34.890],
  ["M9", 122.800, 37.890],
  ["M9", 122.800, 40.890],
  ["M9", 122.800, 43.890],
  ["M9", 122.800, 82.410],
  ["M9", 122.800, 85.410],
  ["M9", 122.800, 88.410],
  ["M9", 122.800, 91.410],
  ["M9", 122.800, 94.410],
  ["M9", 122.800, 132.930],
  ["M9", 122.800, 135.930],
  ["M9", 122.800, 138.930],
  ["M9", 122.800, 141.930],
  ["M9", 122.800, 144.930],
  ["M9", 122.800, 183.450],
  ["M9", 122.800, 186.450],
  ["M9", 122.800, 189.450],
  ["M9", 122.800, 192.450],
  ["M9", 122.800, 195.450],
  ["M9", 122.800, 233.970],
  ["M9", 122.800, 236.970],
  ["M9", 122.800, 239.970],
  ["M9", 122.800, 242.970],
  ["M9", 122.800, 245.970],
  ["M9", 122.800, 284.490],
  ["M9", 122.800, 287.490],
  ["M9", 122.800, 290.490],
  ["M9", 122.800, 293.490],
  ["M9", 122.800, 296.490],
  ["M9", 122.800, 335.010],
  ["M9", 122.800, 338.010],
  ["M9", 122.800, 341.010],
  ["M9", 122.800, 344.010],
  ["M9", 122.800, 347.010],
  ["M9", 122.800, 385.530],
  ["M9", 122.800, 388.530],
  ["M9", 122.800, 391.530],
  ["M9", 122.800, 394.530],
  ["M9", 122.800, 397.530],
  ["M9", 122.800, 436.050],
  ["M9", 122.800, 439.050],
  ["M9", 122.800, 442.050],
  ["M9", 122.800, 445.050],
  ["M9", 122.800, 448.050],
  ["M9", 166.000, 31.890],
  ["M9", 166.000, 34.890],
  ["M9", 166.000, 37.890],
  ["M9", 166.000, 40.890],
  ["M9", 166.000, 43.890],
  ["M9", 176.800, 31.890],
  ["M9", 176.800, 34.890],
  ["M9", 176.800, 37.890],
  ["M9", 176.800, 40.890],
  ["M9", 176.800, 43.890],
  ["M9", 166.000, 82.410],
  ["M9", 166.000, 85.410],
  ["M9", 166.000, 88.410],
  ["M9", 166.000, 91.410],
  ["M9", 166.000, 94.410],
  ["M9", 176.800, 82.410],
  ["M9", 176.800, 85.410],
  ["M9", 176.800, 88.410],
  ["M9", 176.800, 91.410],
  ["M9", 176.800, 94.410],
  ["M9", 166.000, 132.930],
  ["M9", 166.000, 135.930],
  ["M9", 166.000, 138.930],
  ["M9", 166.000, 141.930],
  ["M9", 166.000, 144.930],
  ["M9", 176.800, 132.930],
  ["M9", 176.800, 135.930],
  ["M9", 176.800, 138.930],
  ["M9", 176.800, 141.930],
  ["M9", 176.800, 144.930],
  ["M9", 166.000, 183.450],
  ["M9", 166.000, 186.450],
  ["M9", 166.000, 189.450],
  ["M9", 166.000, 192.450],
  ["M9", 166.000, 195.450],
  ["M9", 176.800, 183.450],
  ["M9", 176.800, 186.450],
  ["M9", 176.800, 189.450],
  ["M9", 176.800, 192.450],
  ["M9", 176.800, 195.450],
  ["M9", 166.000, 233.970],
  ["M9", 166.000, 236.970],
  ["M9", 166.000, 239.970],
  ["M9", 166.000, 242.970],
  ["M9", 166.000, 245.970],
  ["M9", 176.800, 233.970],
  ["M9", 176.800, 236.970],
  ["M9", 176.800, 239.970],
  ["M9", 176.800, 242.970],
  ["M9", 176.800, 245.970],
  ["M9", 166.000, 284.490],
  ["M9", 166.000, 287.490],
  ["M9", 166.000, 290.490],
  ["M9", 166.000, 293.490],
  ["M9", 166.000, 296.490],
  ["M9", 176.800, 284.490],
  ["M9", 176.800, 287.490],
  ["M9", 176.800, 290.490],
  ["M9", 176.800, 293.490],
  ["M9", 176.800, 296.490],
  ["M9", 166.000, 335.010],
  ["M9", 166.000, 338.010],
  ["M9", 166.000, 341.010],
  ["M9", 166.000, 344.010],
  ["M9", 166.000, 347.010],
  ["M9", 176.800, 335.010],
  ["M9", 176.800, 338.010],
  ["M9", 176.800, 341.010],
  ["M9", 176.800, 344.010],
  ["M9", 176.800, 347.010],
  ["M9", 166.000, 385.530],
  ["M9", 166.000, 388.530],
  ["M9", 166.000, 391.530],
  ["M9", 166.000, 394.530],
  ["M9", 166.000, 397.530],
  ["M9", 176.800, 385.530],
  ["M9", 176.800, 388.530],
  ["M9", 176.800, 391.530],
  ["M9", 176.800, 394.530],
  ["M9", 176.800, 397.530],
  ["M9", 166.000, 436.050],
  ["M9", 166.000, 439.050],
  ["M9", 166.000, 442.050],
  ["M9", 166.000, 445.050],
  ["M9", 166.000, 448.050],
  ["M9", 176.800, 436.050],
  ["M9", 176.800, 439.050],
  ["M9", 176.800, 442.050],
  ["M9", 176.800, 445.050],
  ["M9", 176.800, 448.050],
  ["M9", 209.200, 31.890],
  ["M9", 209.200, 34.890],
  ["M9", 209.200, 37.890],
  ["M9", 209.200, 40.890],
  ["M9", 209.200, 43.890],
  ["M9", 220.000, 31.890],
  ["M9", 220.000, 34.890],
  ["M9", 220.000, 37.890],
  ["M9", 220.000, 40.890],
  ["M9", 220.000, 43.890],
  ["M9", 209.200, 82.410],
  ["M9", 209.200, 85.410],
  ["M9", 209.200, 88.410],
  ["M9", 209.200, 91.410],
  ["M9", 209.200, 94.410],
  ["M9", 220.000, 82.410],
  ["M9", 220.000, 85.410],
  ["M9", 220.000, 88.410],
  ["M9", 220.000, 91.410],
  ["M9", 220.000, 94.410],
  ["M9", 209.200, 132.930],
  ["M9", 209.200, 135.930],
  ["M9", 209.200, 138.930],
  ["M9", 209.200, 141.930],
  ["M9", 209.200, 144.930],
  ["M9", 220.000, 132.930],
  ["M9", 220.000, 135.930],
  ["M9", 220.000, 138.930],
  ["M9", 220.000, 141.930],
  ["M9", 220.000, 144.930],
  ["M9", 209.200, 183.450],
  ["M9", 209.200, 186.450],
  ["M9", 209.200, 189.450],
  ["M9", 209.200, 192.450],
  ["M9", 209.200, 195.450],
  ["M9", 220.000, 183.450],
  ["M9", 220.000, 186.450],
  ["M9", 220.000, 189.450],
  ["M9", 220.000, 192.450],
  ["M9", 220.000, 195.450],
  ["M9", 209.200, 233.970],
  ["M9", 209.200, 236.970],
  ["M9", 209.200, 239.970],
  ["M9", 209.200, 242.970],
  ["M9", 209.200, 245.970],
  ["M9", 220.000, 233.970],
  ["M9", 220.000, 236.970],
  ["M9", 220.000, 239.970],
  ["M9", 220.000, 242.970],
  ["M9", 220.000, 245.970],
  ["M9", 209.200, 284.490],
  ["M9", 209.200, 287.490],
  ["M9", 209.200, 290.490],
  ["M9", 209.200, 293.490],
  ["M9", 209.200, 296.490],
  ["M9", 220.000, 284.490],
  ["M9", 220.000, 287.490],
  ["M9", 220.000, 290.490],
  ["M9", 220.000, 293.490],
  ["M9", 220.000, 296.490],
  ["M9", 209.200, 335.010],
  ["M9", 209.200, 338.010],
  ["M9", 209.200, 341.010],
  ["M9", 209.200, 344.010],
  ["M9", 209.200, 347.010],
  ["M9", 220.000, 335.010],
  ["M9", 220.000, 338.010],
  ["M9", 220.000, 341.010],
  ["M9", 220.000, 344.010],
  ["M9", 220.000, 347.010],
  ["M9", 209.200, 385.530],
  ["M9", 209.200, 388.530],
  ["M9", 209.200, 391.530],
  ["M9", 209.200, 394.530],
  ["M9", 209.200, 397.530],
  ["M9", 220.000, 385.530],
  ["M9", 220.000, 388.530],
  ["M9", 220.000, 391.530],
  ["M9", 220.000, 394.530],
  ["M9", 220.000, 397.530],
  ["M9", 209.200, 436.050],
  ["M9", 209.200, 439.050],
  ["M9", 209.200, 442.050],
  ["M9", 209.200, 445.050],
  ["M9", 209.200, 448.050],
  ["M9", 220.000, 436.050],
  ["M9", 220.000, 439.050],
  ["M9", 220.000, 442.050],
  ["M9", 220.000, 445.050],
  ["M9", 220.000, 448.050],
]
