# written by scripts/power_sources.py from the routed DEF; the chip's met5 straps of each net are
# taken to run east to west every 200 um, landing on the block's met4 straps
[power]
sources.VDD = [["met4", 2984.160, 650.000], ["met4", 2984.160, 850.000], ["met4", 2984.160, 1050.000], ["met4", 2984.160, 1250.000], ["met4", 2984.160, 1450.000], ["met4", 2984.160, 1650.000], ["met4", 2984.160, 1850.000], ["met4", 2984.160, 50.000], ["met4", 2238.960, 650.000], ["met4", 2238.960, 850.000], ["met4", 2238.960, 1050.000], ["met4", 2238.960, 1250.000], ["met4", 2238.960, 1450.000], ["met4", 2238.960, 50.000], ["met4", 1686.960, 650.000], ["met4", 1686.960, 850.000], ["met4", 1686.960, 1050.000], ["met4", 1686.960, 1250.000], ["met4", 1686.960, 1450.000], ["met4", 1686.960, 50.000], ["met4", 1134.960, 650.000], ["met4", 1134.960, 850.000], ["met4", 1134.960, 1050.000], ["met4", 1134.960, 1250.000], ["met4", 1134.960, 1450.000], ["met4", 1134.960, 50.000], ["met4", 587.560, 650.000], ["met4", 587.560, 850.000], ["met4", 587.560, 1050.000], ["met4", 587.560, 1250.000], ["met4", 587.560, 1450.000], ["met4", 587.560, 50.000], ["met4", 2836.960, 650.000], ["met4", 2836.960, 850.000], ["met4", 2836.960, 1050.000], ["met4", 2836.960, 1250.000], ["met4", 2836.960, 1450.000], ["met4", 2836.960, 50.000], ["met4", 2284.960, 50.000], ["met4", 2284.960, 250.000], ["met4", 2284.960, 450.000], ["met4", 2284.960, 650.000], ["met4", 2284.960, 850.000], ["met4", 2284.960, 1050.000], ["met4", 2284.960, 1250.000], ["met4", 2284.960, 1450.000], ["met4", 1732.960, 50.000], ["met4", 1732.960, 250.000], ["met4", 1732.960, 450.000], ["met4", 1732.960, 650.000], ["met4", 1732.960, 850.000], ["met4", 1732.960, 1050.000], ["met4", 1732.960, 1250.000], ["met4", 1732.960, 1450.000], ["met4", 1180.960, 50.000], ["met4", 1180.960, 250.000], ["met4", 1180.960, 450.000], ["met4", 1180.960, 650.000], ["met4", 1180.960, 850.000], ["met4", 1180.960, 1050.000], ["met4", 1180.960, 1250.000], ["met4", 1180.960, 1450.000], ["met4", 628.960, 50.000], ["met4", 628.960, 250.000], ["met4", 628.960, 450.000], ["met4", 628.960, 650.000], ["met4", 628.960, 850.000], ["met4", 628.960, 1050.000], ["met4", 628.960, 1250.000], ["met4", 628.960, 1450.000], ["met4", 3176.760, 50.000], ["met4", 3176.760, 250.000], ["met4", 3176.760, 450.000], ["met4", 3176.760, 650.000], ["met4", 3176.760, 850.000], ["met4", 3176.760, 1050.000], ["met4", 3176.760, 1250.000], ["met4", 3176.760, 1450.000], ["met4", 3176.760, 1650.000], ["met4", 3176.760, 1850.000], ["met4", 3130.760, 50.000], ["met4", 3130.760, 250.000], ["met4", 3130.760, 450.000], ["met4", 3130.760, 650.000], ["met4", 3130.760, 850.000], ["met4", 3130.760, 1050.000], ["met4", 3130.760, 1250.000], ["met4", 3130.760, 1450.000], ["met4", 3130.760, 1650.000], ["met4", 3130.760, 1850.000], ["met4", 3084.760, 50.000], ["met4", 3084.760, 250.000], ["met4", 3084.760, 450.000], ["met4", 3084.760, 650.000], ["met4", 3084.760, 850.000], ["met4", 3084.760, 1050.000], ["met4", 3084.760, 1250.000], ["met4", 3084.760, 1450.000], ["met4", 3084.760, 1650.000], ["met4", 3084.760, 1850.000], ["met4", 3038.760, 50.000], ["met4", 3038.760, 250.000], ["met4", 3038.760, 450.000], ["met4", 3038.760, 650.000], ["met4", 3038.760, 850.000], ["met4", 3038.760, 1050.000], ["met4", 3038.760, 1250.000], ["met4", 3038.760, 1450.000], ["met4", 3038.760, 1650.000], ["met4", 3038.760, 1850.000], ["met4", 2992.760, 50.000], ["met4", 2992.760, 250.000], ["met4", 2992.760, 450.000], ["met4", 2992.760, 650.000], ["met4", 2992.760, 850.000], ["met4", 2992.760, 1050.000], ["met4", 2992.760, 1250.000], ["met4", 2992.760, 1450.000], ["met4", 2992.760, 1650.000], ["met4", 2992.760, 1850.000], ["met4", 2946.760, 650.000], ["met4", 2946.760, 850.000], ["met4", 2946.760, 1050.000], ["met4", 2946.760, 1250.000], ["met4", 2946.760, 1450.000], ["met4", 2946.760, 1650.000], ["met4", 2946.760, 1850.000], ["met4", 2946.760, 50.000], ["met4", 2900.760, 650.000], ["met4", 2900.760, 850.000], ["met4", 2900.760, 1050.000], ["met4", 2900.760, 1250.000], ["met4", 2900.760, 1450.000], ["met4", 2900.760, 1650.000], ["met4", 2900.760, 1850.000], ["met4", 2900.760, 50.000], ["met4", 2854.760, 650.000], ["met4", 2854.760, 850.000], ["met4", 2854.760, 1050.000], ["met4", 2854.760, 1250.000], ["met4", 2854.760, 1450.000], ["met4", 2854.760, 1650.000], ["met4", 2854.760, 1850.000], ["met4", 2854.760, 50.000], ["met4", 2808.760, 650.000], ["met4", 2808.760, 850.000], ["met4", 2808.760, 1050.000], ["met4", 2808.760, 1250.000], ["met4", 2808.760, 1450.000], ["met4", 2808.760, 50.000], ["met4", 2762.760, 650.000], ["met4", 2762.760, 850.000], ["met4", 2762.760, 1050.000], ["met4", 2762.760, 1250.000], ["met4", 2762.760, 1450.000], ["met4", 2762.760, 50.000], ["met4", 2716.760, 650.000], ["met4", 2716.760, 850.000], ["met4", 2716.760, 1050.000], ["met4", 2716.760, 1250.000], ["met4", 2716.760, 1450.000], ["met4", 2716.760, 50.000], ["met4", 2670.760, 650.000], ["met4", 2670.760, 850.000], ["met4", 2670.760, 1050.000], ["met4", 2670.760, 1250.000], ["met4", 2670.760, 1450.000], ["met4", 2670.760, 50.000], ["met4", 2624.760, 650.000], ["met4", 2624.760, 850.000], ["met4", 2624.760, 1050.000], ["met4", 2624.760, 1250.000], ["met4", 2624.760, 1450.000], ["met4", 2624.760, 50.000], ["met4", 2578.760, 650.000], ["met4", 2578.760, 850.000], ["met4", 2578.760, 1050.000], ["met4", 2578.760, 1250.000], ["met4", 2578.760, 1450.000], ["met4", 2578.760, 50.000], ["met4", 2532.760, 650.000], ["met4", 2532.760, 850.000], ["met4", 2532.760, 1050.000], ["met4", 2532.760, 1250.000], ["met4", 2532.760, 1450.000], ["met4", 2532.760, 50.000], ["met4", 2486.760, 650.000], ["met4", 2486.760, 850.000], ["met4", 2486.760, 1050.000], ["met4", 2486.760, 1250.000], ["met4", 2486.760, 1450.000], ["met4", 2486.760, 50.000], ["met4", 2440.760, 650.000], ["met4", 2440.760, 850.000], ["met4", 2440.760, 1050.000], ["met4", 2440.760, 1250.000], ["met4", 2440.760, 1450.000], ["met4", 2440.760, 50.000], ["met4", 2394.760, 650.000], ["met4", 2394.760, 850.000], ["met4", 2394.760, 1050.000], ["met4", 2394.760, 1250.000], ["met4", 2394.760, 1450.000], ["met4", 2394.760, 50.000], ["met4", 2348.760, 650.000], ["met4", 2348.760, 850.000], ["met4", 2348.760, 1050.000], ["met4", 2348.760, 1250.000], ["met4", 2348.760, 1450.000], ["met4", 2348.760, 1650.000], ["met4", 2348.760, 1850.000], ["met4", 2348.760, 50.000], ["met4", 2302.760, 50.000], ["met4", 2302.760, 250.000], ["met4", 2302.760, 450.000], ["met4", 2302.760, 650.000], ["met4", 2302.760, 850.000], ["met4", 2302.760, 1050.000], ["met4", 2302.760, 1250.000], ["met4", 2302.760, 1450.000], ["met4", 2302.760, 1650.000], ["met4", 2302.760, 1850.000], ["met4", 2256.760, 50.000], ["met4", 2256.760, 250.000], ["met4", 2256.760, 450.000], ["met4", 2256.760, 650.000], ["met4", 2256.760, 850.000], ["met4", 2256.760, 1050.000], ["met4", 2256.760, 1250.000], ["met4", 2256.760, 1450.000], ["met4", 2210.760, 650.000], ["met4", 2210.760, 850.000], ["met4", 2210.760, 1050.000], ["met4", 2210.760, 1250.000], ["met4", 2210.760, 1450.000], ["met4", 2210.760, 50.000], ["met4", 2164.760, 650.000], ["met4", 2164.760, 850.000], ["met4", 2164.760, 1050.000], ["met4", 2164.760, 1250.000], ["met4", 2164.760, 1450.000], ["met4", 2164.760, 50.000], ["met4", 2118.760, 650.000], ["met4", 2118.760, 850.000], ["met4", 2118.760, 1050.000], ["met4", 2118.760, 1250.000], ["met4", 2118.760, 1450.000], ["met4", 2118.760, 50.000], ["met4", 2072.760, 650.000], ["met4", 2072.760, 850.000], ["met4", 2072.760, 1050.000], ["met4", 2072.760, 1250.000], ["met4", 2072.760, 1450.000], ["met4", 2072.760, 50.000], ["met4", 2026.760, 650.000], ["met4", 2026.760, 850.000], ["met4", 2026.760, 1050.000], ["met4", 2026.760, 1250.000], ["met4", 2026.760, 1450.000], ["met4", 2026.760, 50.000], ["met4", 1980.760, 650.000], ["met4", 1980.760, 850.000], ["met4", 1980.760, 1050.000], ["met4", 1980.760, 1250.000], ["met4", 1980.760, 1450.000], ["met4", 1980.760, 50.000], ["met4", 1934.760, 650.000], ["met4", 1934.760, 850.000], ["met4", 1934.760, 1050.000], ["met4", 1934.760, 1250.000], ["met4", 1934.760, 1450.000], ["met4", 1934.760, 50.000], ["met4", 1888.760, 650.000], ["met4", 1888.760, 850.000], ["met4", 1888.760, 1050.000], ["met4", 1888.760, 1250.000], ["met4", 1888.760, 1450.000], ["met4", 1888.760, 50.000], ["met4", 1842.760, 650.000], ["met4", 1842.760, 850.000], ["met4", 1842.760, 1050.000], ["met4", 1842.760, 1250.000], ["met4", 1842.760, 1450.000], ["met4", 1842.760, 50.000], ["met4", 1796.760, 650.000], ["met4", 1796.760, 850.000], ["met4", 1796.760, 1050.000], ["met4", 1796.760, 1250.000], ["met4", 1796.760, 1450.000], ["met4", 1796.760, 1650.000], ["met4", 1796.760, 1850.000], ["met4", 1796.760, 50.000], ["met4", 1750.760, 50.000], ["met4", 1750.760, 250.000], ["met4", 1750.760, 450.000], ["met4", 1750.760, 650.000], ["met4", 1750.760, 850.000], ["met4", 1750.760, 1050.000], ["met4", 1750.760, 1250.000], ["met4", 1750.760, 1450.000], ["met4", 1750.760, 1650.000], ["met4", 1750.760, 1850.000], ["met4", 1704.760, 50.000], ["met4", 1704.760, 250.000], ["met4", 1704.760, 450.000], ["met4", 1704.760, 650.000], ["met4", 1704.760, 850.000], ["met4", 1704.760, 1050.000], ["met4", 1704.760, 1250.000], ["met4", 1704.760, 1450.000], ["met4", 1658.760, 650.000], ["met4", 1658.760, 850.000], ["met4", 1658.760, 1050.000], ["met4", 1658.760, 1250.000], ["met4", 1658.760, 1450.000], ["met4", 1658.760, 50.000], ["met4", 1612.760, 650.000], ["met4", 1612.760, 850.000], ["met4", 1612.760, 1050.000], ["met4", 1612.760, 1250.000], ["met4", 1612.760, 1450.000], ["met4", 1612.760, 50.000], ["met4", 1566.760, 650.000], ["met4", 1566.760, 850.000], ["met4", 1566.760, 1050.000], ["met4", 1566.760, 1250.000], ["met4", 1566.760, 1450.000], ["met4", 1566.760, 50.000], ["met4", 1520.760, 650.000], ["met4", 1520.760, 850.000], ["met4", 1520.760, 1050.000], ["met4", 1520.760, 1250.000], ["met4", 1520.760, 1450.000], ["met4", 1520.760, 50.000], ["met4", 1474.760, 650.000], ["met4", 1474.760, 850.000], ["met4", 1474.760, 1050.000], ["met4", 1474.760, 1250.000], ["met4", 1474.760, 1450.000], ["met4", 1474.760, 50.000], ["met4", 1428.760, 650.000], ["met4", 1428.760, 850.000], ["met4", 1428.760, 1050.000], ["met4", 1428.760, 1250.000], ["met4", 1428.760, 1450.000], ["met4", 1428.760, 50.000], ["met4", 1382.760, 650.000], ["met4", 1382.760, 850.000], ["met4", 1382.760, 1050.000], ["met4", 1382.760, 1250.000], ["met4", 1382.760, 1450.000], ["met4", 1382.760, 50.000], ["met4", 1336.760, 650.000], ["met4", 1336.760, 850.000], ["met4", 1336.760, 1050.000], ["met4", 1336.760, 1250.000], ["met4", 1336.760, 1450.000], ["met4", 1336.760, 50.000], ["met4", 1290.760, 650.000], ["met4", 1290.760, 850.000], ["met4", 1290.760, 1050.000], ["met4", 1290.760, 1250.000], ["met4", 1290.760, 1450.000], ["met4", 1290.760, 50.000], ["met4", 1244.760, 650.000], ["met4", 1244.760, 850.000], ["met4", 1244.760, 1050.000], ["met4", 1244.760, 1250.000], ["met4", 1244.760, 1450.000], ["met4", 1244.760, 1650.000], ["met4", 1244.760, 1850.000], ["met4", 1244.760, 50.000], ["met4", 1198.760, 50.000], ["met4", 1198.760, 250.000], ["met4", 1198.760, 450.000], ["met4", 1198.760, 650.000], ["met4", 1198.760, 850.000], ["met4", 1198.760, 1050.000], ["met4", 1198.760, 1250.000], ["met4", 1198.760, 1450.000], ["met4", 1198.760, 1650.000], ["met4", 1198.760, 1850.000], ["met4", 1152.760, 50.000], ["met4", 1152.760, 250.000], ["met4", 1152.760, 450.000], ["met4", 1152.760, 650.000], ["met4", 1152.760, 850.000], ["met4", 1152.760, 1050.000], ["met4", 1152.760, 1250.000], ["met4", 1152.760, 1450.000], ["met4", 1106.760, 650.000], ["met4", 1106.760, 850.000], ["met4", 1106.760, 1050.000], ["met4", 1106.760, 1250.000], ["met4", 1106.760, 1450.000], ["met4", 1106.760, 50.000], ["met4", 1060.760, 650.000], ["met4", 1060.760, 850.000], ["met4", 1060.760, 1050.000], ["met4", 1060.760, 1250.000], ["met4", 1060.760, 1450.000], ["met4", 1060.760, 50.000], ["met4", 1014.760, 650.000], ["met4", 1014.760, 850.000], ["met4", 1014.760, 1050.000], ["met4", 1014.760, 1250.000], ["met4", 1014.760, 1450.000], ["met4", 1014.760, 50.000], ["met4", 968.760, 650.000], ["met4", 968.760, 850.000], ["met4", 968.760, 1050.000], ["met4", 968.760, 1250.000], ["met4", 968.760, 1450.000], ["met4", 968.760, 50.000], ["met4", 922.760, 650.000], ["met4", 922.760, 850.000], ["met4", 922.760, 1050.000], ["met4", 922.760, 1250.000], ["met4", 922.760, 1450.000], ["met4", 922.760, 50.000], ["met4", 876.760, 650.000], ["met4", 876.760, 850.000], ["met4", 876.760, 1050.000], ["met4", 876.760, 1250.000], ["met4", 876.760, 1450.000], ["met4", 876.760, 50.000], ["met4", 830.760, 650.000], ["met4", 830.760, 850.000], ["met4", 830.760, 1050.000], ["met4", 830.760, 1250.000], ["met4", 830.760, 1450.000], ["met4", 830.760, 50.000], ["met4", 784.760, 650.000], ["met4", 784.760, 850.000], ["met4", 784.760, 1050.000], ["met4", 784.760, 1250.000], ["met4", 784.760, 1450.000], ["met4", 784.760, 50.000], ["met4", 738.760, 650.000], ["met4", 738.760, 850.000], ["met4", 738.760, 1050.000], ["met4", 738.760, 1250.000], ["met4", 738.760, 1450.000], ["met4", 738.760, 50.000], ["met4", 692.760, 650.000], ["met4", 692.760, 850.000], ["met4", 692.760, 1050.000], ["met4", 692.760, 1250.000], ["met4", 692.760, 1450.000], ["met4", 692.760, 1650.000], ["met4", 692.760, 1850.000], ["met4", 692.760, 50.000], ["met4", 646.760, 50.000], ["met4", 646.760, 250.000], ["met4", 646.760, 450.000], ["met4", 646.760, 650.000], ["met4", 646.760, 850.000], ["met4", 646.760, 1050.000], ["met4", 646.760, 1250.000], ["met4", 646.760, 1450.000], ["met4", 646.760, 1650.000], ["met4", 646.760, 1850.000], ["met4", 600.760, 50.000], ["met4", 600.760, 250.000], ["met4", 600.760, 450.000], ["met4", 600.760, 650.000], ["met4", 600.760, 850.000], ["met4", 600.760, 1050.000], ["met4", 600.760, 1250.000], ["met4", 600.760, 1450.000], ["met4", 554.760, 650.000], ["met4", 554.760, 850.000], ["met4", 554.760, 1050.000], ["met4", 554.760, 1250.000], ["met4", 554.760, 1450.000], ["met4", 554.760, 50.000], ["met4", 508.760, 650.000], ["met4", 508.760, 850.000], ["met4", 508.760, 1050.000], ["met4", 508.760, 1250.000], ["met4", 508.760, 1450.000], ["met4", 508.760, 50.000], ["met4", 462.760, 650.000], ["met4", 462.760, 850.000], ["met4", 462.760, 1050.000], ["met4", 462.760, 1250.000], ["met4", 462.760, 1450.000], ["met4", 462.760, 50.000], ["met4", 416.760, 650.000], ["met4", 416.760, 850.000], ["met4", 416.760, 1050.000], ["met4", 416.760, 1250.000], ["met4", 416.760, 1450.000], ["met4", 416.760, 50.000], ["met4", 370.760, 650.000], ["met4", 370.760, 850.000], ["met4", 370.760, 1050.000], ["met4", 370.760, 1250.000], ["met4", 370.760, 1450.000], ["met4", 370.760, 50.000], ["met4", 324.760, 650.000], ["met4", 324.760, 850.000], ["met4", 324.760, 1050.000], ["met4", 324.760, 1250.000], ["met4", 324.760, 1450.000], ["met4", 324.760, 50.000], ["met4", 278.760, 650.000], ["met4", 278.760, 850.000], ["met4", 278.760, 1050.000], ["met4", 278.760, 1250.000], ["met4", 278.760, 1450.000], ["met4", 278.760, 50.000], ["met4", 232.760, 650.000], ["met4", 232.760, 850.000], ["met4", 232.760, 1050.000], ["met4", 232.760, 1250.000], ["met4", 232.760, 1450.000], ["met4", 232.760, 50.000], ["met4", 186.760, 650.000], ["met4", 186.760, 850.000], ["met4", 186.760, 1050.000], ["met4", 186.760, 1250.000], ["met4", 186.760, 1450.000], ["met4", 186.760, 50.000], ["met4", 140.760, 650.000], ["met4", 140.760, 850.000], ["met4", 140.760, 1050.000], ["met4", 140.760, 1250.000], ["met4", 140.760, 1450.000], ["met4", 140.760, 1650.000], ["met4", 140.760, 1850.000], ["met4", 140.760, 50.000], ["met4", 94.760, 50.000], ["met4", 94.760, 250.000], ["met4", 94.760, 450.000], ["met4", 94.760, 650.000], ["met4", 94.760, 850.000], ["met4", 94.760, 1050.000], ["met4", 94.760, 1250.000], ["met4", 94.760, 1450.000], ["met4", 94.760, 1650.000], ["met4", 94.760, 1850.000], ["met4", 48.760, 50.000], ["met4", 48.760, 250.000], ["met4", 48.760, 450.000], ["met4", 48.760, 650.000], ["met4", 48.760, 850.000], ["met4", 48.760, 1050.000], ["met4", 48.760, 1250.000], ["met4", 48.760, 1450.000], ["met4", 48.760, 1650.000], ["met4", 48.760, 1850.000], ["met4", 628.960, 1650.000], ["met4", 628.960, 1850.000], ["met4", 1180.960, 1650.000], ["met4", 1180.960, 1850.000], ["met4", 1732.960, 1650.000], ["met4", 1732.960, 1850.000], ["met4", 2284.960, 1650.000], ["met4", 2284.960, 1850.000], ["met4", 2836.960, 1650.000], ["met4", 2836.960, 1850.000], ["met4", 587.560, 250.000], ["met4", 587.560, 450.000], ["met4", 1134.960, 250.000], ["met4", 1134.960, 450.000], ["met4", 1686.960, 250.000], ["met4", 1686.960, 450.000], ["met4", 2238.960, 250.000], ["met4", 2238.960, 450.000], ["met4", 2984.160, 250.000], ["met4", 2984.160, 450.000]]
sources.VSS = [["met4", 2987.560, 750.000], ["met4", 2987.560, 950.000], ["met4", 2987.560, 1150.000], ["met4", 2987.560, 1350.000], ["met4", 2987.560, 1550.000], ["met4", 2987.560, 1750.000], ["met4", 2987.560, 1950.000], ["met4", 2987.560, 150.000], ["met4", 2242.360, 1950.000], ["met4", 2242.360, 750.000], ["met4", 2242.360, 950.000], ["met4", 2242.360, 1150.000], ["met4", 2242.360, 1350.000], ["met4", 2242.360, 150.000], ["met4", 1690.360, 1950.000], ["met4", 1690.360, 750.000], ["met4", 1690.360, 950.000], ["met4", 1690.360, 1150.000], ["met4", 1690.360, 1350.000], ["met4", 1690.360, 150.000], ["met4", 1138.360, 1950.000], ["met4", 1138.360, 750.000], ["met4", 1138.360, 950.000], ["met4", 1138.360, 1150.000], ["met4", 1138.360, 1350.000], ["met4", 1138.360, 150.000], ["met4", 590.960, 1950.000], ["met4", 590.960, 750.000], ["met4", 590.960, 950.000], ["met4", 590.960, 1150.000], ["met4", 590.960, 1350.000], ["met4", 590.960, 150.000], ["met4", 2840.360, 1950.000], ["met4", 2840.360, 750.000], ["met4", 2840.360, 950.000], ["met4", 2840.360, 1150.000], ["met4", 2840.360, 1350.000], ["met4", 2840.360, 150.000], ["met4", 2288.360, 1950.000], ["met4", 2288.360, 150.000], ["met4", 2288.360, 350.000], ["met4", 2288.360, 550.000], ["met4", 2288.360, 750.000], ["met4", 2288.360, 950.000], ["met4", 2288.360, 1150.000], ["met4", 2288.360, 1350.000], ["met4", 1736.360, 1950.000], ["met4", 1736.360, 150.000], ["met4", 1736.360, 350.000], ["met4", 1736.360, 550.000], ["met4", 1736.360, 750.000], ["met4", 1736.360, 950.000], ["met4", 1736.360, 1150.000], ["met4", 1736.360, 1350.000], ["met4", 1184.360, 1950.000], ["met4", 1184.360, 150.000], ["met4", 1184.360, 350.000], ["met4", 1184.360, 550.000], ["met4", 1184.360, 750.000], ["met4", 1184.360, 950.000], ["met4", 1184.360, 1150.000], ["met4", 1184.360, 1350.000], ["met4", 632.360, 1950.000], ["met4", 632.360, 150.000], ["met4", 632.360, 350.000], ["met4", 632.360, 550.000], ["met4", 632.360, 750.000], ["met4", 632.360, 950.000], ["met4", 632.360, 1150.000], ["met4", 632.360, 1350.000], ["met4", 3199.760, 150.000], ["met4", 3199.760, 350.000], ["met4", 3199.760, 550.000], ["met4", 3199.760, 750.000], ["met4", 3199.760, 950.000], ["met4", 3199.760, 1150.000], ["met4", 3199.760, 1350.000], ["met4", 3199.760, 1550.000], ["met4", 3199.760, 1750.000], ["met4", 3153.760, 150.000], ["met4", 3153.760, 350.000], ["met4", 3153.760, 550.000], ["met4", 3153.760, 750.000], ["met4", 3153.760, 950.000], ["met4", 3153.760, 1150.000], ["met4", 3153.760, 1350.000], ["met4", 3153.760, 1550.000], ["met4", 3153.760, 1750.000], ["met4", 3107.760, 150.000], ["met4", 3107.760, 350.000], ["met4", 3107.760, 550.000], ["met4", 3107.760, 750.000], ["met4", 3107.760, 950.000], ["met4", 3107.760, 1150.000], ["met4", 3107.760, 1350.000], ["met4", 3107.760, 1550.000], ["met4", 3107.760, 1750.000], ["met4", 3061.760, 150.000], ["met4", 3061.760, 350.000], ["met4", 3061.760, 550.000], ["met4", 3061.760, 750.000], ["met4", 3061.760, 950.000], ["met4", 3061.760, 1150.000], ["met4", 3061.760, 1350.000], ["met4", 3061.760, 1550.000], ["met4", 3061.760, 1750.000], ["met4", 3061.760, 1950.000], ["met4", 3015.760, 150.000], ["met4", 3015.760, 350.000], ["met4", 3015.760, 550.000], ["met4", 3015.760, 750.000], ["met4", 3015.760, 950.000], ["met4", 3015.760, 1150.000], ["met4", 3015.760, 1350.000], ["met4", 3015.760, 1550.000], ["met4", 3015.760, 1750.000], ["met4", 3015.760, 1950.000], ["met4", 2969.760, 750.000], ["met4", 2969.760, 950.000], ["met4", 2969.760, 1150.000], ["met4", 2969.760, 1350.000], ["met4", 2969.760, 1550.000], ["met4", 2969.760, 1750.000], ["met4", 2969.760, 1950.000], ["met4", 2969.760, 150.000], ["met4", 2923.760, 750.000], ["met4", 2923.760, 950.000], ["met4", 2923.760, 1150.000], ["met4", 2923.760, 1350.000], ["met4", 2923.760, 1550.000], ["met4", 2923.760, 1750.000], ["met4", 2923.760, 1950.000], ["met4", 2923.760, 150.000], ["met4", 2877.760, 750.000], ["met4", 2877.760, 950.000], ["met4", 2877.760, 1150.000], ["met4", 2877.760, 1350.000], ["met4", 2877.760, 1550.000], ["met4", 2877.760, 1750.000], ["met4", 2877.760, 1950.000], ["met4", 2877.760, 150.000], ["met4", 2831.760, 1950.000], ["met4", 2831.760, 750.000], ["met4", 2831.760, 950.000], ["met4", 2831.760, 1150.000], ["met4", 2831.760, 1350.000], ["met4", 2831.760, 150.000], ["met4", 2785.760, 1950.000], ["met4", 2785.760, 750.000], ["met4", 2785.760, 950.000], ["met4", 2785.760, 1150.000], ["met4", 2785.760, 1350.000], ["met4", 2785.760, 150.000], ["met4", 2739.760, 1950.000], ["met4", 2739.760, 750.000], ["met4", 2739.760, 950.000], ["met4", 2739.760, 1150.000], ["met4", 2739.760, 1350.000], ["met4", 2739.760, 150.000], ["met4", 2693.760, 1950.000], ["met4", 2693.760, 750.000], ["met4", 2693.760, 950.000], ["met4", 2693.760, 1150.000], ["met4", 2693.760, 1350.000], ["met4", 2693.760, 150.000], ["met4", 2647.760, 1950.000], ["met4", 2647.760, 750.000], ["met4", 2647.760, 950.000], ["met4", 2647.760, 1150.000], ["met4", 2647.760, 1350.000], ["met4", 2647.760, 150.000], ["met4", 2601.760, 1950.000], ["met4", 2601.760, 750.000], ["met4", 2601.760, 950.000], ["met4", 2601.760, 1150.000], ["met4", 2601.760, 1350.000], ["met4", 2601.760, 150.000], ["met4", 2555.760, 1950.000], ["met4", 2555.760, 750.000], ["met4", 2555.760, 950.000], ["met4", 2555.760, 1150.000], ["met4", 2555.760, 1350.000], ["met4", 2555.760, 150.000], ["met4", 2509.760, 1950.000], ["met4", 2509.760, 750.000], ["met4", 2509.760, 950.000], ["met4", 2509.760, 1150.000], ["met4", 2509.760, 1350.000], ["met4", 2509.760, 150.000], ["met4", 2463.760, 1950.000], ["met4", 2463.760, 750.000], ["met4", 2463.760, 950.000], ["met4", 2463.760, 1150.000], ["met4", 2463.760, 1350.000], ["met4", 2463.760, 150.000], ["met4", 2417.760, 1950.000], ["met4", 2417.760, 750.000], ["met4", 2417.760, 950.000], ["met4", 2417.760, 1150.000], ["met4", 2417.760, 1350.000], ["met4", 2417.760, 150.000], ["met4", 2371.760, 1950.000], ["met4", 2371.760, 750.000], ["met4", 2371.760, 950.000], ["met4", 2371.760, 1150.000], ["met4", 2371.760, 1350.000], ["met4", 2371.760, 150.000], ["met4", 2325.760, 750.000], ["met4", 2325.760, 950.000], ["met4", 2325.760, 1150.000], ["met4", 2325.760, 1350.000], ["met4", 2325.760, 1550.000], ["met4", 2325.760, 1750.000], ["met4", 2325.760, 1950.000], ["met4", 2325.760, 150.000], ["met4", 2279.760, 1950.000], ["met4", 2279.760, 150.000], ["met4", 2279.760, 350.000], ["met4", 2279.760, 550.000], ["met4", 2279.760, 750.000], ["met4", 2279.760, 950.000], ["met4", 2279.760, 1150.000], ["met4", 2279.760, 1350.000], ["met4", 2233.760, 1950.000], ["met4", 2233.760, 750.000], ["met4", 2233.760, 950.000], ["met4", 2233.760, 1150.000], ["met4", 2233.760, 1350.000], ["met4", 2233.760, 150.000], ["met4", 2187.760, 1950.000], ["met4", 2187.760, 750.000], ["met4", 2187.760, 950.000], ["met4", 2187.760, 1150.000], ["met4", 2187.760, 1350.000], ["met4", 2187.760, 150.000], ["met4", 2141.760, 1950.000], ["met4", 2141.760, 750.000], ["met4", 2141.760, 950.000], ["met4", 2141.760, 1150.000], ["met4", 2141.760, 1350.000], ["met4", 2141.760, 150.000], ["met4", 2095.760, 1950.000], ["met4", 2095.760, 750.000], ["met4", 2095.760, 950.000], ["met4", 2095.760, 1150.000], ["met4", 2095.760, 1350.000], ["met4", 2095.760, 150.000], ["met4", 2049.760, 1950.000], ["met4", 2049.760, 750.000], ["met4", 2049.760, 950.000], ["met4", 2049.760, 1150.000], ["met4", 2049.760, 1350.000], ["met4", 2049.760, 150.000], ["met4", 2003.760, 1950.000], ["met4", 2003.760, 750.000], ["met4", 2003.760, 950.000], ["met4", 2003.760, 1150.000], ["met4", 2003.760, 1350.000], ["met4", 2003.760, 150.000], ["met4", 1957.760, 1950.000], ["met4", 1957.760, 750.000], ["met4", 1957.760, 950.000], ["met4", 1957.760, 1150.000], ["met4", 1957.760, 1350.000], ["met4", 1957.760, 150.000], ["met4", 1911.760, 1950.000], ["met4", 1911.760, 750.000], ["met4", 1911.760, 950.000], ["met4", 1911.760, 1150.000], ["met4", 1911.760, 1350.000], ["met4", 1911.760, 150.000], ["met4", 1865.760, 1950.000], ["met4", 1865.760, 750.000], ["met4", 1865.760, 950.000], ["met4", 1865.760, 1150.000], ["met4", 1865.760, 1350.000], ["met4", 1865.760, 150.000], ["met4", 1819.760, 1950.000], ["met4", 1819.760, 750.000], ["met4", 1819.760, 950.000], ["met4", 1819.760, 1150.000], ["met4", 1819.760, 1350.000], ["met4", 1819.760, 150.000], ["met4", 1773.760, 750.000], ["met4", 1773.760, 950.000], ["met4", 1773.760, 1150.000], ["met4", 1773.760, 1350.000], ["met4", 1773.760, 1550.000], ["met4", 1773.760, 1750.000], ["met4", 1773.760, 1950.000], ["met4", 1773.760, 150.000], ["met4", 1727.760, 1950.000], ["met4", 1727.760, 150.000], ["met4", 1727.760, 350.000], ["met4", 1727.760, 550.000], ["met4", 1727.760, 750.000], ["met4", 1727.760, 950.000], ["met4", 1727.760, 1150.000], ["met4", 1727.760, 1350.000], ["met4", 1681.760, 1950.000], ["met4", 1681.760, 750.000], ["met4", 1681.760, 950.000], ["met4", 1681.760, 1150.000], ["met4", 1681.760, 1350.000], ["met4", 1681.760, 150.000], ["met4", 1635.760, 1950.000], ["met4", 1635.760, 750.000], ["met4", 1635.760, 950.000], ["met4", 1635.760, 1150.000], ["met4", 1635.760, 1350.000], ["met4", 1635.760, 150.000], ["met4", 1589.760, 1950.000], ["met4", 1589.760, 750.000], ["met4", 1589.760, 950.000], ["met4", 1589.760, 1150.000], ["met4", 1589.760, 1350.000], ["met4", 1589.760, 150.000], ["met4", 1543.760, 1950.000], ["met4", 1543.760, 750.000], ["met4", 1543.760, 950.000], ["met4", 1543.760, 1150.000], ["met4", 1543.760, 1350.000], ["met4", 1543.760, 150.000], ["met4", 1497.760, 1950.000], ["met4", 1497.760, 750.000], ["met4", 1497.760, 950.000], ["met4", 1497.760, 1150.000], ["met4", 1497.760, 1350.000], ["met4", 1497.760, 150.000], ["met4", 1451.760, 1950.000], ["met4", 1451.760, 750.000], ["met4", 1451.760, 950.000], ["met4", 1451.760, 1150.000], ["met4", 1451.760, 1350.000], ["met4", 1451.760, 150.000], ["met4", 1405.760, 1950.000], ["met4", 1405.760, 750.000], ["met4", 1405.760, 950.000], ["met4", 1405.760, 1150.000], ["met4", 1405.760, 1350.000], ["met4", 1405.760, 150.000], ["met4", 1359.760, 1950.000], ["met4", 1359.760, 750.000], ["met4", 1359.760, 950.000], ["met4", 1359.760, 1150.000], ["met4", 1359.760, 1350.000], ["met4", 1359.760, 150.000], ["met4", 1313.760, 1950.000], ["met4", 1313.760, 750.000], ["met4", 1313.760, 950.000], ["met4", 1313.760, 1150.000], ["met4", 1313.760, 1350.000], ["met4", 1313.760, 150.000], ["met4", 1267.760, 1950.000], ["met4", 1267.760, 750.000], ["met4", 1267.760, 950.000], ["met4", 1267.760, 1150.000], ["met4", 1267.760, 1350.000], ["met4", 1267.760, 150.000], ["met4", 1221.760, 750.000], ["met4", 1221.760, 950.000], ["met4", 1221.760, 1150.000], ["met4", 1221.760, 1350.000], ["met4", 1221.760, 1550.000], ["met4", 1221.760, 1750.000], ["met4", 1221.760, 1950.000], ["met4", 1221.760, 150.000], ["met4", 1175.760, 1950.000], ["met4", 1175.760, 150.000], ["met4", 1175.760, 350.000], ["met4", 1175.760, 550.000], ["met4", 1175.760, 750.000], ["met4", 1175.760, 950.000], ["met4", 1175.760, 1150.000], ["met4", 1175.760, 1350.000], ["met4", 1129.760, 1950.000], ["met4", 1129.760, 750.000], ["met4", 1129.760, 950.000], ["met4", 1129.760, 1150.000], ["met4", 1129.760, 1350.000], ["met4", 1129.760, 150.000], ["met4", 1083.760, 1950.000], ["met4", 1083.760, 750.000], ["met4", 1083.760, 950.000], ["met4", 1083.760, 1150.000], ["met4", 1083.760, 1350.000], ["met4", 1083.760, 150.000], ["met4", 1037.760, 1950.000], ["met4", 1037.760, 750.000], ["met4", 1037.760, 950.000], ["met4", 1037.760, 1150.000], ["met4", 1037.760, 1350.000], ["met4", 1037.760, 150.000], ["met4", 991.760, 1950.000], ["met4", 991.760, 750.000], ["met4", 991.760, 950.000], ["met4", 991.760, 1150.000], ["met4", 991.760, 1350.000], ["met4", 991.760, 150.000], ["met4", 945.760, 1950.000], ["met4", 945.760, 750.000], ["met4", 945.760, 950.000], ["met4", 945.760, 1150.000], ["met4", 945.760, 1350.000], ["met4", 945.760, 150.000], ["met4", 899.760, 1950.000], ["met4", 899.760, 750.000], ["met4", 899.760, 950.000], ["met4", 899.760, 1150.000], ["met4", 899.760, 1350.000], ["met4", 899.760, 150.000], ["met4", 853.760, 1950.000], ["met4", 853.760, 750.000], ["met4", 853.760, 950.000], ["met4", 853.760, 1150.000], ["met4", 853.760, 1350.000], ["met4", 853.760, 150.000], ["met4", 807.760, 1950.000], ["met4", 807.760, 750.000], ["met4", 807.760, 950.000], ["met4", 807.760, 1150.000], ["met4", 807.760, 1350.000], ["met4", 807.760, 150.000], ["met4", 761.760, 1950.000], ["met4", 761.760, 750.000], ["met4", 761.760, 950.000], ["met4", 761.760, 1150.000], ["met4", 761.760, 1350.000], ["met4", 761.760, 150.000], ["met4", 715.760, 1950.000], ["met4", 715.760, 750.000], ["met4", 715.760, 950.000], ["met4", 715.760, 1150.000], ["met4", 715.760, 1350.000], ["met4", 715.760, 150.000], ["met4", 669.760, 750.000], ["met4", 669.760, 950.000], ["met4", 669.760, 1150.000], ["met4", 669.760, 1350.000], ["met4", 669.760, 1550.000], ["met4", 669.760, 1750.000], ["met4", 669.760, 1950.000], ["met4", 669.760, 150.000], ["met4", 623.760, 1950.000], ["met4", 623.760, 150.000], ["met4", 623.760, 350.000], ["met4", 623.760, 550.000], ["met4", 623.760, 750.000], ["met4", 623.760, 950.000], ["met4", 623.760, 1150.000], ["met4", 623.760, 1350.000], ["met4", 577.760, 1950.000], ["met4", 577.760, 750.000], ["met4", 577.760, 950.000], ["met4", 577.760, 1150.000], ["met4", 577.760, 1350.000], ["met4", 577.760, 150.000], ["met4", 531.760, 1950.000], ["met4", 531.760, 750.000], ["met4", 531.760, 950.000], ["met4", 531.760, 1150.000], ["met4", 531.760, 1350.000], ["met4", 531.760, 150.000], ["met4", 485.760, 1950.000], ["met4", 485.760, 750.000], ["met4", 485.760, 950.000], ["met4", 485.760, 1150.000], ["met4", 485.760, 1350.000], ["met4", 485.760, 150.000], ["met4", 439.760, 1950.000], ["met4", 439.760, 750.000], ["met4", 439.760, 950.000], ["met4", 439.760, 1150.000], ["met4", 439.760, 1350.000], ["met4", 439.760, 150.000], ["met4", 393.760, 1950.000], ["met4", 393.760, 750.000], ["met4", 393.760, 950.000], ["met4", 393.760, 1150.000], ["met4", 393.760, 1350.000], ["met4", 393.760, 150.000], ["met4", 347.760, 1950.000], ["met4", 347.760, 750.000], ["met4", 347.760, 950.000], ["met4", 347.760, 1150.000], ["met4", 347.760, 1350.000], ["met4", 347.760, 150.000], ["met4", 301.760, 1950.000], ["met4", 301.760, 750.000], ["met4", 301.760, 950.000], ["met4", 301.760, 1150.000], ["met4", 301.760, 1350.000], ["met4", 301.760, 150.000], ["met4", 255.760, 1950.000], ["met4", 255.760, 750.000], ["met4", 255.760, 950.000], ["met4", 255.760, 1150.000], ["met4", 255.760, 1350.000], ["met4", 255.760, 150.000], ["met4", 209.760, 1950.000], ["met4", 209.760, 750.000], ["met4", 209.760, 950.000], ["met4", 209.760, 1150.000], ["met4", 209.760, 1350.000], ["met4", 209.760, 150.000], ["met4", 163.760, 1950.000], ["met4", 163.760, 750.000], ["met4", 163.760, 950.000], ["met4", 163.760, 1150.000], ["met4", 163.760, 1350.000], ["met4", 163.760, 150.000], ["met4", 117.760, 750.000], ["met4", 117.760, 950.000], ["met4", 117.760, 1150.000], ["met4", 117.760, 1350.000], ["met4", 117.760, 1550.000], ["met4", 117.760, 1750.000], ["met4", 117.760, 1950.000], ["met4", 117.760, 150.000], ["met4", 71.760, 150.000], ["met4", 71.760, 350.000], ["met4", 71.760, 550.000], ["met4", 71.760, 750.000], ["met4", 71.760, 950.000], ["met4", 71.760, 1150.000], ["met4", 71.760, 1350.000], ["met4", 71.760, 1550.000], ["met4", 71.760, 1750.000], ["met4", 71.760, 1950.000], ["met4", 25.760, 150.000], ["met4", 25.760, 350.000], ["met4", 25.760, 550.000], ["met4", 25.760, 750.000], ["met4", 25.760, 950.000], ["met4", 25.760, 1150.000], ["met4", 25.760, 1350.000], ["met4", 25.760, 1550.000], ["met4", 25.760, 1750.000], ["met4", 25.760, 1950.000], ["met4", 632.360, 1550.000], ["met4", 632.360, 1750.000], ["met4", 1184.360, 1550.000], ["met4", 1184.360, 1750.000], ["met4", 1736.360, 1550.000], ["met4", 1736.360, 1750.000], ["met4", 2288.360, 1550.000], ["met4", 2288.360, 1750.000], ["met4", 2840.360, 1550.000], ["met4", 2840.360, 1750.000], ["met4", 590.960, 350.000], ["met4", 590.960, 550.000], ["met4", 1138.360, 350.000], ["met4", 1138.360, 550.000], ["met4", 1690.360, 350.000], ["met4", 1690.360, 550.000], ["met4", 2242.360, 350.000], ["met4", 2242.360, 550.000], ["met4", 2987.560, 350.000], ["met4", 2987.560, 550.000]]
