# POWER OF THE COMPACT OUTLINE
# Feed points where the chip's TopMetal2 straps are expected to cross our TopMetal1 straps, on
# the compact derivative's outline. The base outline has its own file
# (signoff/mandevilla_lqm.power.toml).
[power]
# Written by flow/power_sources.py from the routed DEF; rerun it when the grid changes.
sources.VDD = [
  ["TopMetal1", 38.08, 45.00],
  ["TopMetal1", 38.08, 225.00],
  ["TopMetal1", 38.08, 405.00],
  ["TopMetal1", 38.08, 585.00],
  ["TopMetal1", 38.08, 765.00],
  ["TopMetal1", 98.08, 45.00],
  ["TopMetal1", 98.08, 225.00],
  ["TopMetal1", 98.08, 405.00],
  ["TopMetal1", 98.08, 585.00],
  ["TopMetal1", 98.08, 765.00],
  ["TopMetal1", 158.08, 45.00],
  ["TopMetal1", 158.08, 225.00],
  ["TopMetal1", 158.08, 405.00],
  ["TopMetal1", 158.08, 585.00],
  ["TopMetal1", 158.08, 765.00],
  ["TopMetal1", 218.08, 45.00],
  ["TopMetal1", 218.08, 225.00],
  ["TopMetal1", 218.08, 405.00],
  ["TopMetal1", 218.08, 585.00],
  ["TopMetal1", 218.08, 765.00],
  ["TopMetal1", 278.08, 45.00],
  ["TopMetal1", 278.08, 225.00],
  ["TopMetal1", 278.08, 405.00],
  ["TopMetal1", 278.08, 585.00],
  ["TopMetal1", 278.08, 765.00],
  ["TopMetal1", 338.08, 45.00],
  ["TopMetal1", 338.08, 225.00],
  ["TopMetal1", 338.08, 405.00],
  ["TopMetal1", 338.08, 585.00],
  ["TopMetal1", 338.08, 765.00],
  ["TopMetal1", 398.08, 45.00],
  ["TopMetal1", 398.08, 225.00],
  ["TopMetal1", 398.08, 405.00],
  ["TopMetal1", 398.08, 585.00],
  ["TopMetal1", 398.08, 765.00],
  ["TopMetal1", 458.08, 45.00],
  ["TopMetal1", 458.08, 225.00],
  ["TopMetal1", 458.08, 405.00],
  ["TopMetal1", 458.08, 585.00],
  ["TopMetal1", 458.08, 765.00],
  ["TopMetal1", 518.08, 45.00],
  ["TopMetal1", 518.08, 225.00],
  ["TopMetal1", 518.08, 405.00],
  ["TopMetal1", 518.08, 585.00],
  ["TopMetal1", 518.08, 765.00],
  ["TopMetal1", 578.08, 45.00],
  ["TopMetal1", 578.08, 225.00],
  ["TopMetal1", 578.08, 405.00],
  ["TopMetal1", 578.08, 585.00],
  ["TopMetal1", 578.08, 765.00],
  ["TopMetal1", 638.08, 45.00],
  ["TopMetal1", 638.08, 225.00],
  ["TopMetal1", 638.08, 405.00],
  ["TopMetal1", 638.08, 585.00],
  ["TopMetal1", 638.08, 765.00],
  ["TopMetal1", 698.08, 45.00],
  ["TopMetal1", 698.08, 225.00],
  ["TopMetal1", 698.08, 405.00],
  ["TopMetal1", 698.08, 585.00],
  ["TopMetal1", 698.08, 765.00],
  ["TopMetal1", 758.08, 45.00],
  ["TopMetal1", 758.08, 225.00],
  ["TopMetal1", 758.08, 405.00],
  ["TopMetal1", 758.08, 585.00],
  ["TopMetal1", 758.08, 765.00],
  ["TopMetal1", 818.08, 45.00],
  ["TopMetal1", 818.08, 225.00],
  ["TopMetal1", 818.08, 405.00],
  ["TopMetal1", 818.08, 585.00],
  ["TopMetal1", 818.08, 765.00],
  ["TopMetal1", 878.08, 45.00],
  ["TopMetal1", 878.08, 225.00],
  ["TopMetal1", 878.08, 405.00],
  ["TopMetal1", 878.08, 585.00],
  ["TopMetal1", 878.08, 765.00],
  ["TopMetal1", 938.08, 45.00],
  ["TopMetal1", 938.08, 225.00],
  ["TopMetal1", 938.08, 405.00],
  ["TopMetal1", 938.08, 585.00],
  ["TopMetal1", 938.08, 765.00],
  ["TopMetal1", 998.08, 45.00],
  ["TopMetal1", 998.08, 225.00],
  ["TopMetal1", 998.08, 405.00],
  ["TopMetal1", 998.08, 585.00],
  ["TopMetal1", 998.08, 765.00],
  ["TopMetal1", 1058.08, 45.00],
  ["TopMetal1", 1058.08, 225.00],
  ["TopMetal1", 1058.08, 405.00],
  ["TopMetal1", 1058.08, 585.00],
  ["TopMetal1", 1058.08, 765.00],
  ["TopMetal1", 1118.08, 45.00],
  ["TopMetal1", 1118.08, 225.00],
  ["TopMetal1", 1118.08, 405.00],
  ["TopMetal1", 1118.08, 585.00],
  ["TopMetal1", 1118.08, 765.00],
  ["TopMetal1", 1178.08, 45.00],
  ["TopMetal1", 1178.08, 225.00],
  ["TopMetal1", 1178.08, 405.00],
  ["TopMetal1", 1178.08, 585.00],
  ["TopMetal1", 1178.08, 765.00],
  ["TopMetal1", 1238.08, 45.00],
  ["TopMetal1", 1238.08, 225.00],
  ["TopMetal1", 1238.08, 405.00],
  ["TopMetal1", 1238.08, 585.00],
  ["TopMetal1", 1238.08, 765.00],
  ["TopMetal1", 1298.08, 45.00],
  ["TopMetal1", 1298.08, 225.00],
  ["TopMetal1", 1298.08, 405.00],
  ["TopMetal1", 1298.08, 585.00],
  ["TopMetal1", 1298.08, 765.00],
  ["TopMetal1", 1358.08, 45.00],
  ["TopMetal1", 1358.08, 225.00],
  ["TopMetal1", 1358.08, 405.00],
  ["TopMetal1", 1358.08, 585.00],
  ["TopMetal1", 1358.08, 765.00],
  ["TopMetal1", 1418.08, 45.00],
  ["TopMetal1", 1418.08, 225.00],
  ["TopMetal1", 1418.08, 405.00],
  ["TopMetal1", 1418.08, 585.00],
  ["TopMetal1", 1418.08, 765.00],
  ["TopMetal1", 1478.08, 45.00],
  ["TopMetal1", 1478.08, 225.00],
  ["TopMetal1", 1478.08, 405.00],
  ["TopMetal1", 1478.08, 585.00],
  ["TopMetal1", 1478.08, 765.00],
  ["TopMetal1", 1538.08, 45.00],
  ["TopMetal1", 1538.08, 225.00],
  ["TopMetal1", 1538.08, 405.00],
  ["TopMetal1", 1538.08, 585.00],
  ["TopMetal1", 1538.08, 765.00],
  ["TopMetal1", 1598.08, 45.00],
  ["TopMetal1", 1598.08, 225.00],
  ["TopMetal1", 1598.08, 405.00],
  ["TopMetal1", 1598.08, 585.00],
  ["TopMetal1", 1598.08, 765.00],
  ["TopMetal1", 1658.08, 45.00],
  ["TopMetal1", 1658.08, 225.00],
  ["TopMetal1", 1658.08, 405.00],
  ["TopMetal1", 1658.08, 585.00],
  ["TopMetal1", 1658.08, 765.00],
  ["TopMetal1", 1718.08, 45.00],
  ["TopMetal1", 1718.08, 225.00],
  ["TopMetal1", 1718.08, 405.00],
  ["TopMetal1", 1718.08, 585.00],
  ["TopMetal1", 1718.08, 765.00],
  ["TopMetal1", 1778.08, 45.00],
  ["TopMetal1", 1778.08, 225.00],
  ["TopMetal1", 1778.08, 405.00],
  ["TopMetal1", 1778.08, 585.00],
  ["TopMetal1", 1778.08, 765.00],
  ["TopMetal1", 1838.08, 45.00],
  ["TopMetal1", 1838.08, 225.00],
  ["TopMetal1", 1838.08, 405.00],
  ["TopMetal1", 1838.08, 585.00],
  ["TopMetal1", 1838.08, 765.00],
]
sources.VSS = [
  ["TopMetal1", 30.08, 135.00],
  ["TopMetal1", 30.08, 315.00],
  ["TopMetal1", 30.08, 495.00],
  ["TopMetal1", 30.08, 675.00],
  ["TopMetal1", 30.08, 855.00],
  ["TopMetal1", 90.08, 135.00],
  ["TopMetal1", 90.08, 315.00],
  ["TopMetal1", 90.08, 495.00],
  ["TopMetal1", 90.08, 675.00],
  ["TopMetal1", 90.08, 855.00],
  ["TopMetal1", 150.08, 135.00],
  ["TopMetal1", 150.08, 315.00],
  ["TopMetal1", 150.08, 495.00],
  ["TopMetal1", 150.08, 675.00],
  ["TopMetal1", 150.08, 855.00],
  ["TopMetal1", 210.08, 135.00],
  ["TopMetal1", 210.08, 315.00],
  ["TopMetal1", 210.08, 495.00],
  ["TopMetal1", 210.08, 675.00],
  ["TopMetal1", 210.08, 855.00],
  ["TopMetal1", 270.08, 135.00],
  ["TopMetal1", 270.08, 315.00],
  ["TopMetal1", 270.08, 495.00],
  ["TopMetal1", 270.08, 675.00],
  ["TopMetal1", 270.08, 855.00],
  ["TopMetal1", 330.08, 135.00],
  ["TopMetal1", 330.08, 315.00],
  ["TopMetal1", 330.08, 495.00],
  ["TopMetal1", 330.08, 675.00],
  ["TopMetal1", 330.08, 855.00],
  ["TopMetal1", 390.08, 135.00],
  ["TopMetal1", 390.08, 315.00],
  ["TopMetal1", 390.08, 495.00],
  ["TopMetal1", 390.08, 675.00],
  ["TopMetal1", 390.08, 855.00],
  ["TopMetal1", 450.08, 135.00],
  ["TopMetal1", 450.08, 315.00],
  ["TopMetal1", 450.08, 495.00],
  ["TopMetal1", 450.08, 675.00],
  ["TopMetal1", 450.08, 855.00],
  ["TopMetal1", 510.08, 135.00],
  ["TopMetal1", 510.08, 315.00],
  ["TopMetal1", 510.08, 495.00],
  ["TopMetal1", 510.08, 675.00],
  ["TopMetal1", 510.08, 855.00],
  ["TopMetal1", 570.08, 135.00],
  ["TopMetal1", 570.08, 315.00],
  ["TopMetal1", 570.08, 495.00],
  ["TopMetal1", 570.08, 675.00],
  ["TopMetal1", 570.08, 855.00],
  ["TopMetal1", 630.08, 135.00],
  ["TopMetal1", 630.08, 315.00],
  ["TopMetal1", 630.08, 495.00],
  ["TopMetal1", 630.08, 675.00],
  ["TopMetal1", 630.08, 855.00],
  ["TopMetal1", 690.08, 135.00],
  ["TopMetal1", 690.08, 315.00],
  ["TopMetal1", 690.08, 495.00],
  ["TopMetal1", 690.08, 675.00],
  ["TopMetal1", 690.08, 855.00],
  ["TopMetal1", 750.08, 135.00],
  ["TopMetal1", 750.08, 315.00],
  ["TopMetal1", 750.08, 495.00],
  ["TopMetal1", 750.08, 675.00],
  ["TopMetal1", 750.08, 855.00],
  ["TopMetal1", 810.08, 135.00],
  ["TopMetal1", 810.08, 315.00],
  ["TopMetal1", 810.08, 495.00],
  ["TopMetal1", 810.08, 675.00],
  ["TopMetal1", 810.08, 855.00],
  ["TopMetal1", 870.08, 135.00],
  ["TopMetal1", 870.08, 315.00],
  ["TopMetal1", 870.08, 495.00],
  ["TopMetal1", 870.08, 675.00],
  ["TopMetal1", 870.08, 855.00],
  ["TopMetal1", 930.08, 135.00],
  ["TopMetal1", 930.08, 315.00],
  ["TopMetal1", 930.08, 495.00],
  ["TopMetal1", 930.08, 675.00],
  ["TopMetal1", 930.08, 855.00],
  ["TopMetal1", 990.08, 135.00],
  ["TopMetal1", 990.08, 315.00],
  ["TopMetal1", 990.08, 495.00],
  ["TopMetal1", 990.08, 675.00],
  ["TopMetal1", 990.08, 855.00],
  ["TopMetal1", 1050.08, 135.00],
  ["TopMetal1", 1050.08, 315.00],
  ["TopMetal1", 1050.08, 495.00],
  ["TopMetal1", 1050.08, 675.00],
  ["TopMetal1", 1050.08, 855.00],
  ["TopMetal1", 1110.08, 135.00],
  ["TopMetal1", 1110.08, 315.00],
  ["TopMetal1", 1110.08, 495.00],
  ["TopMetal1", 1110.08, 675.00],
  ["TopMetal1", 1110.08, 855.00],
  ["TopMetal1", 1170.08, 135.00],
  ["TopMetal1", 1170.08, 315.00],
  ["TopMetal1", 1170.08, 495.00],
  ["TopMetal1", 1170.08, 675.00],
  ["TopMetal1", 1170.08, 855.00],
  ["TopMetal1", 1230.08, 135.00],
  ["TopMetal1", 1230.08, 315.00],
  ["TopMetal1", 1230.08, 495.00],
  ["TopMetal1", 1230.08, 675.00],
  ["TopMetal1", 1230.08, 855.00],
  ["TopMetal1", 1290.08, 135.00],
  ["TopMetal1", 1290.08, 315.00],
  ["TopMetal1", 1290.08, 495.00],
  ["TopMetal1", 1290.08, 675.00],
  ["TopMetal1", 1290.08, 855.00],
  ["TopMetal1", 1350.08, 135.00],
  ["TopMetal1", 1350.08, 315.00],
  ["TopMetal1", 1350.08, 495.00],
  ["TopMetal1", 1350.08, 675.00],
  ["TopMetal1", 1350.08, 855.00],
  ["TopMetal1", 1410.08, 135.00],
  ["TopMetal1", 1410.08, 315.00],
  ["TopMetal1", 1410.08, 495.00],
  ["TopMetal1", 1410.08, 675.00],
  ["TopMetal1", 1410.08, 855.00],
  ["TopMetal1", 1470.08, 135.00],
  ["TopMetal1", 1470.08, 315.00],
  ["TopMetal1", 1470.08, 495.00],
  ["TopMetal1", 1470.08, 675.00],
  ["TopMetal1", 1470.08, 855.00],
  ["TopMetal1", 1530.08, 135.00],
  ["TopMetal1", 1530.08, 315.00],
  ["TopMetal1", 1530.08, 495.00],
  ["TopMetal1", 1530.08, 675.00],
  ["TopMetal1", 1530.08, 855.00],
  ["TopMetal1", 1590.08, 135.00],
  ["TopMetal1", 1590.08, 315.00],
  ["TopMetal1", 1590.08, 495.00],
  ["TopMetal1", 1590.08, 675.00],
  ["TopMetal1", 1590.08, 855.00],
  ["TopMetal1", 1650.08, 135.00],
  ["TopMetal1", 1650.08, 315.00],
  ["TopMetal1", 1650.08, 495.00],
  ["TopMetal1", 1650.08, 675.00],
  ["TopMetal1", 1650.08, 855.00],
  ["TopMetal1", 1710.08, 135.00],
  ["TopMetal1", 1710.08, 315.00],
  ["TopMetal1", 1710.08, 495.00],
  ["TopMetal1", 1710.08, 675.00],
  ["TopMetal1", 1710.08, 855.00],
  ["TopMetal1", 1770.08, 135.00],
  ["TopMetal1", 1770.08, 315.00],
  ["TopMetal1", 1770.08, 495.00],
  ["TopMetal1", 1770.08, 675.00],
  ["TopMetal1", 1770.08, 855.00],
  ["TopMetal1", 1830.08, 135.00],
  ["TopMetal1", 1830.08, 315.00],
  ["TopMetal1", 1830.08, 495.00],
  ["TopMetal1", 1830.08, 675.00],
  ["TopMetal1", 1830.08, 855.00],
]
