# ============================================================================
# lsh_builder.power.toml
# Top supply sources under the bump pads
# ============================================================================
# Written by checks/bump_sources.tcl (make bump-sources) from build/lsh_builder/6_final.odb.
# Points on the M9 straps under pads of 16 um, 50 um apart for each rail.
# One line a pad.

[power]
sources.VDD = [
    ["M9", 9.080, 6.830], ["M9", 9.080, 8.830], ["M9", 9.080, 10.830], ["M9", 9.080, 12.830], ["M9", 9.080, 14.830], ["M9", 9.080, 16.830], ["M9", 9.080, 18.830], ["M9", 9.080, 20.830], ["M9", 15.330, 6.830], ["M9", 15.330, 8.830], ["M9", 15.330, 10.830], ["M9", 15.330, 12.830], ["M9", 15.330, 14.830], ["M9", 15.330, 16.830], ["M9", 15.330, 18.830], ["M9", 15.330, 20.830],
    ["M9", 9.080, 56.830], ["M9", 9.080, 58.830], ["M9", 9.080, 60.830], ["M9", 9.080, 62.830], ["M9", 9.080, 64.830], ["M9", 9.080, 66.830], ["M9", 9.080, 68.830], ["M9", 9.080, 70.830], ["M9", 15.330, 56.830], ["M9", 15.330, 58.830], ["M9", 15.330, 60.830], ["M9", 15.330, 62.830], ["M9", 15.330, 64.830], ["M9", 15.330, 66.830], ["M9", 15.330, 68.830], ["M9", 15.330, 70.830],
    ["M9", 9.080, 106.830], ["M9", 9.080, 108.830], ["M9", 9.080, 110.830], ["M9", 9.080, 112.830], ["M9", 9.080, 114.830], ["M9", 9.080, 116.830], ["M9", 9.080, 118.830], ["M9", 9.080, 120.830], ["M9", 15.330, 106.830], ["M9", 15.330, 108.830], ["M9", 15.330, 110.830], ["M9", 15.330, 112.830], ["M9", 15.330, 114.830], ["M9", 15.330, 116.830], ["M9", 15.330, 118.830], ["M9", 15.330, 120.830],
    ["M9", 9.080, 156.830], ["M9", 9.080, 158.830], ["M9", 9.080, 160.830], ["M9", 9.080, 162.830], ["M9", 9.080, 164.830], ["M9", 9.080, 166.830], ["M9", 9.080, 168.830], ["M9", 9.080, 170.830], ["M9", 15.330, 156.830], ["M9", 15.330, 158.830], ["M9", 15.330, 160.830], ["M9", 15.330, 162.830], ["M9", 15.330, 164.830], ["M9", 15.330, 166.830], ["M9", 15.330, 168.830], ["M9", 15.330, 170.830],
    ["M9", 52.830, 6.830], ["M9", 52.830, 8.830], ["M9", 52.830, 10.830], ["M9", 52.830, 12.830], ["M9", 52.830, 14.830], ["M9", 52.830, 16.830], ["M9", 52.830, 18.830], ["M9", 52.830, 20.830], ["M9", 59.080, 6.830], ["M9", 59.080, 8.830], ["M9", 59.080, 10.830], ["M9", 59.080, 12.830], ["M9", 59.080, 14.830], ["M9", 59.080, 16.830], ["M9", 59.080, 18.830], ["M9", 59.080, 20.830], ["M9", 65.330, 6.830], ["M9", 65.330, 8.830], ["M9", 65.330, 10.830], ["M9", 65.330, 12.830], ["M9", 65.330, 14.830], ["M9", 65.330, 16.830], ["M9", 65.330, 18.830], ["M9", 65.330, 20.830],
    ["M9", 52.830, 56.830], ["M9", 52.830, 58.830], ["M9", 52.830, 60.830], ["M9", 52.830, 62.830], ["M9", 52.830, 64.830], ["M9", 52.830, 66.830], ["M9", 52.830, 68.830], ["M9", 52.830, 70.830], ["M9", 59.080, 56.830], ["M9", 59.080, 58.830], ["M9", 59.080, 60.830], ["M9", 59.080, 62.830], ["M9", 59.080, 64.830], ["M9", 59.080, 66.830], ["M9", 59.080, 68.830], ["M9", 59.080, 70.830], ["M9", 65.330, 56.830], ["M9", 65.330, 58.830], ["M9", 65.330, 60.830], ["M9", 65.330, 62.830], ["M9", 65.330, 64.830], ["M9", 65.330, 66.830], ["M9", 65.330, 68.830], ["M9", 65.330, 70.830],
    ["M9", 52.830, 106.830], ["M9", 52.830, 108.830], ["M9", 52.830, 110.830], ["M9", 52.830, 112.830], ["M9", 52.830, 114.830], ["M9", 52.830, 116.830], ["M9", 52.830, 118.830], ["M9", 52.830, 120.830], ["M9", 59.080, 106.830], ["M9", 59.080, 108.830], ["M9", 59.080, 110.830], ["M9", 59.080, 112.830], ["M9", 59.080, 114.830], ["M9", 59.080, 116.830], ["M9", 59.080, 118.830], ["M9", 59.080, 120.830], ["M9", 65.330, 106.830], ["M9", 65.330, 108.830], ["M9", 65.330, 110.830], ["M9", 65.330, 112.830], ["M9", 65.330, 114.830], ["M9", 65.330, 116.830], ["M9", 65.330, 118.830], ["M9", 65.330, 120.830],
    ["M9", 52.830, 156.830], ["M9", 52.830, 158.830], ["M9", 52.830, 160.830], ["M9", 52.830, 162.830], ["M9", 52.830, 164.830], ["M9", 52.830, 166.830], ["M9", 52.830, 168.830], ["M9", 52.830, 170.830], ["M9", 59.080, 156.830], ["M9", 59.080, 158.830], ["M9", 59.080, 160.830], ["M9", 59.080, 162.830], ["M9", 59.080, 164.830], ["M9", 59.080, 166.830], ["M9", 59.080, 168.830], ["M9", 59.080, 170.830], ["M9", 65.330, 156.830], ["M9", 65.330, 158.830], ["M9", 65.330, 160.830], ["M9", 65.330, 162.830], ["M9", 65.330, 164.830], ["M9", 65.330, 166.830], ["M9", 65.330, 168.830], ["M9", 65.330, 170.830],
    ["M9", 102.830, 6.830], ["M9", 102.830, 8.830], ["M9", 102.830, 10.830], ["M9", 102.830, 12.830], ["M9", 102.830, 14.830], ["M9", 102.830, 16.830], ["M9", 102.830, 18.830], ["M9", 102.830, 20.830], ["M9", 109.080, 6.830], ["M9", 109.080, 8.830], ["M9", 109.080, 10.830], ["M9", 109.080, 12.830], ["M9", 109.080, 14.830], ["M9", 109.080, 16.830], ["M9", 109.080, 18.830], ["M9", 109.080, 20.830], ["M9", 115.330, 6.830], ["M9", 115.330, 8.830], ["M9", 115.330, 10.830], ["M9", 115.330, 12.830], ["M9", 115.330, 14.830], ["M9", 115.330, 16.830], ["M9", 115.330, 18.830], ["M9", 115.330, 20.830],
    ["M9", 102.830, 56.830], ["M9", 102.830, 58.830], ["M9", 102.830, 60.830], ["M9", 102.830, 62.830], ["M9", 102.830, 64.830], ["M9", 102.830, 66.830], ["M9", 102.830, 68.830], ["M9", 102.830, 70.830], ["M9", 109.080, 56.830], ["M9", 109.080, 58.830], ["M9", 109.080, 60.830], ["M9", 109.080, 62.830], ["M9", 109.080, 64.830], ["M9", 109.080, 66.830], ["M9", 109.080, 68.830], ["M9", 109.080, 70.830], ["M9", 115.330, 56.830], ["M9", 115.330, 58.830], ["M9", 115.330, 60.830], ["M9", 115.330, 62.830], ["M9", 115.330, 64.830], ["M9", 115.330, 66.830], ["M9", 115.330, 68.830], ["M9", 115.330, 70.830],
    ["M9", 102.830, 106.830], ["M9", 102.830, 108.830], ["M9", 102.830, 110.830], ["M9", 102.830, 112.830], ["M9", 102.830, 114.830], ["M9", 102.830, 116.830], ["M9", 102.830, 118.830], ["M9", 102.830, 120.830], ["M9", 109.080, 106.830], ["M9", 109.080, 108.830], ["M9", 109.080, 110.830], ["M9", 109.080, 112.830], ["M9", 109.080, 114.830], ["M9", 109.080, 116.830], ["M9", 109.080, 118.830], ["M9", 109.080, 120.830], ["M9", 115.330, 106.830], ["M9", 115.330, 108.830], ["M9", 115.330, 110.830], ["M9", 115.330, 112.830], ["M9", 115.330, 114.830], ["M9", 115.330, 116.830], ["M9", 115.330, 118.830], ["M9", 115.330, 120.830],
    ["M9", 102.830, 156.830], ["M9", 102.830, 158.830], ["M9", 102.830, 160.830], ["M9", 102.830, 162.830], ["M9", 102.830, 164.830], ["M9", 102.830, 166.830], ["M9", 102.830, 168.830], ["M9", 102.830, 170.830], ["M9", 109.080, 156.830], ["M9", 109.080, 158.830], ["M9", 109.080, 160.830], ["M9", 109.080, 162.830], ["M9", 109.080, 164.830], ["M9", 109.080, 166.830], ["M9", 109.080, 168.830], ["M9", 109.080, 170.830], ["M9", 115.330, 156.830], ["M9", 115.330, 158.830], ["M9", 115.330, 160.830], ["M9", 115.330, 162.830], ["M9", 115.330, 164.830], ["M9", 115.330, 166.830], ["M9", 115.330, 168.830], ["M9", 115.330, 170.830],
    ["M9", 152.830, 6.830], ["M9", 152.830, 8.830], ["M9", 152.830, 10.830], ["M9", 152.830, 12.830], ["M9", 152.830, 14.830], ["M9", 152.830, 16.830], ["M9", 152.830, 18.830], ["M9", 152.830, 20.830], ["M9", 159.080, 6.830], ["M9", 159.080, 8.830], ["M9", 159.080, 10.830], ["M9", 159.080, 12.830], ["M9", 159.080, 14.830], ["M9", 159.080, 16.830], ["M9", 159.080, 18.830], ["M9", 159.080, 20.830], ["M9", 165.330, 6.830], ["M9", 165.330, 8.830], ["M9", 165.330, 10.830], ["M9", 165.330, 12.830], ["M9", 165.330, 14.830], ["M9", 165.330, 16.830], ["M9", 165.330, 18.830], ["M9", 165.330, 20.830],
    ["M9", 152.830, 56.830], ["M9", 152.830, 58.830], ["M9", 152.830, 60.830], ["M9", 152.830, 62.830], ["M9", 152.830, 64.830], ["M9", 152.830, 66.830], ["M9", 152.830, 68.830], ["M9", 152.830, 70.830], ["M9", 159.080, 56.830], ["M9", 159.080, 58.830], ["M9", 159.080, 60.830], ["M9", 159.080, 62.830], ["M9", 159.080, 64.830], ["M9", 159.080, 66.830], ["M9", 159.080, 68.830], ["M9", 159.080, 70.830], ["M9", 165.330, 56.830], ["M9", 165.330, 58.830], ["M9", 165.330, 60.830], ["M9", 165.330, 62.830], ["M9", 165.330, 64.830], ["M9", 165.330, 66.830], ["M9", 165.330, 68.830], ["M9", 165.330, 70.830],
    ["M9", 152.830, 106.830], ["M9", 152.830, 108.830], ["M9", 152.830, 110.830], ["M9", 152.830, 112.830], ["M9", 152.830, 114.830], ["M9", 152.830, 116.830], ["M9", 152.830, 118.830], ["M9", 152.830, 120.830], ["M9", 159.080, 106.830], ["M9", 159.080, 108.830], ["M9", 159.080, 110.830], ["M9", 159.080, 112.830], ["M9", 159.080, 114.830], ["M9", 159.080, 116.830], ["M9", 159.080, 118.830], ["M9", 159.080, 120.830], ["M9", 165.330, 106.830], ["M9", 165.330, 108.830], ["M9", 165.330, 110.830], ["M9", 165.330, 112.830], ["M9", 165.330, 114.830], ["M9", 165.330, 116.830], ["M9", 165.330, 118.830], ["M9", 165.330, 120.830],
    ["M9", 152.830, 156.830], ["M9", 152.830, 158.830], ["M9", 152.830, 160.830], ["M9", 152.830, 162.830], ["M9", 152.830, 164.830], ["M9", 152.830, 166.830], ["M9", 152.830, 168.830], ["M9", 152.830, 170.830], ["M9", 159.080, 156.830], ["M9", 159.080, 158.830], ["M9", 159.080, 160.830], ["M9", 159.080, 162.830], ["M9", 159.080, 164.830], ["M9", 159.080, 166.830], ["M9", 159.080, 168.830], ["M9", 159.080, 170.830], ["M9", 165.330, 156.830], ["M9", 165.330, 158.830], ["M9", 165.330, 160.830], ["M9", 165.330, 162.830], ["M9", 165.330, 164.830], ["M9", 165.330, 166.830], ["M9", 165.330, 168.830], ["M9", 165.330, 170.830],
    ["M9", 202.830, 6.830], ["M9", 202.830, 8.830], ["M9", 202.830, 10.830], ["M9", 202.830, 12.830], ["M9", 202.830, 14.830], ["M9", 202.830, 16.830], ["M9", 202.830, 18.830], ["M9", 202.830, 20.830], ["M9", 209.080, 6.830], ["M9", 209.080, 8.830], ["M9", 209.080, 10.830], ["M9", 209.080, 12.830], ["M9", 209.080, 14.830], ["M9", 209.080, 16.830], ["M9", 209.080, 18.830], ["M9", 209.080, 20.830], ["M9", 215.330, 6.830], ["M9", 215.330, 8.830], ["M9", 215.330, 10.830], ["M9", 215.330, 12.830], ["M9", 215.330, 14.830], ["M9", 215.330, 16.830], ["M9", 215.330, 18.830], ["M9", 215.330, 20.830],
    ["M9", 202.830, 56.830], ["M9", 202.830, 58.830], ["M9", 202.830, 60.830], ["M9", 202.830, 62.830], ["M9", 202.830, 64.830], ["M9", 202.830, 66.830], ["M9", 202.830, 68.830], ["M9", 202.830, 70.830], ["M9", 209.080, 56.830], ["M9", 209.080, 58.830], ["M9", 209.080, 60.830], ["M9", 209.080, 62.830], ["M9", 209.080, 64.830], ["M9", 209.080, 66.830], ["M9", 209.080, 68.830], ["M9", 209.080, 70.830], ["M9", 215.330, 56.830], ["M9", 215.330, 58.830], ["M9", 215.330, 60.830], ["M9", 215.330, 62.830], ["M9", 215.330, 64.830], ["M9", 215.330, 66.830], ["M9", 215.330, 68.830], ["M9", 215.330, 70.830],
    ["M9", 202.830, 106.830], ["M9", 202.830, 108.830], ["M9", 202.830, 110.830], ["M9", 202.830, 112.830], ["M9", 202.830, 114.830], ["M9", 202.830, 116.830], ["M9", 202.830, 118.830], ["M9", 202.830, 120.830], ["M9", 209.080, 106.830], ["M9", 209.080, 108.830], ["M9", 209.080, 110.830], ["M9", 209.080, 112.830], ["M9", 209.080, 114.830], ["M9", 209.080, 116.830], ["M9", 209.080, 118.830], ["M9", 209.080, 120.830], ["M9", 215.330, 106.830], ["M9", 215.330, 108.830], ["M9", 215.330, 110.830], ["M9", 215.330, 112.830], ["M9", 215.330, 114.830], ["M9", 215.330, 116.830], ["M9", 215.330, 118.830], ["M9", 215.330, 120.830],
    ["M9", 202.830, 156.830], ["M9", 202.830, 158.830], ["M9", 202.830, 160.830], ["M9", 202.830, 162.830], ["M9", 202.830, 164.830], ["M9", 202.830, 166.830], ["M9", 202.830, 168.830], ["M9", 202.830, 170.830], ["M9", 209.080, 156.830], ["M9", 209.080, 158.830], ["M9", 209.080, 160.830], ["M9", 209.080, 162.830], ["M9", 209.080, 164.830], ["M9", 209.080, 166.830], ["M9", 209.080, 168.830], ["M9", 209.080, 170.830], ["M9", 215.330, 156.830], ["M9", 215.330, 158.830], ["M9", 215.330, 160.830], ["M9", 215.330, 162.830], ["M9", 215.330, 164.830], ["M9", 215.330, 166.830], ["M9", 215.330, 168.830], ["M9", 215.330, 170.830],
    ["M9", 252.830, 6.830], ["M9", 252.830, 8.830], ["M9", 252.830, 10.830], ["M9", 252.830, 12.830], ["M9", 252.830, 14.830], ["M9", 252.830, 16.830], ["M9", 252.830, 18.830], ["M9", 252.830, 20.830], ["M9", 259.080, 6.830], ["M9", 259.080, 8.830], ["M9", 259.080, 10.830], ["M9", 259.080, 12.830], ["M9", 259.080, 14.830], ["M9", 259.080, 16.830], ["M9", 259.080, 18.830], ["M9", 259.080, 20.830], ["M9", 265.330, 6.830], ["M9", 265.330, 8.830], ["M9", 265.330, 10.830], ["M9", 265.330, 12.830], ["M9", 265.330, 14.830], ["M9", 265.330, 16.830], ["M9", 265.330, 18.830], ["M9", 265.330, 20.830],
    ["M9", 252.830, 56.830], ["M9", 252.830, 58.830], ["M9", 252.830, 60.830], ["M9", 252.830, 62.830], ["M9", 252.830, 64.830], ["M9", 252.830, 66.830], ["M9", 252.830, 68.830], ["M9", 252.830, 70.830], ["M9", 259.080, 56.830], ["M9", 259.080, 58.830], ["M9", 259.080, 60.830], ["M9", 259.080, 62.830], ["M9", 259.080, 64.830], ["M9", 259.080, 66.830], ["M9", 259.080, 68.830], ["M9", 259.080, 70.830], ["M9", 265.330, 56.830], ["M9", 265.330, 58.830], ["M9", 265.330, 60.830], ["M9", 265.330, 62.830], ["M9", 265.330, 64.830], ["M9", 265.330, 66.830], ["M9", 265.330, 68.830], ["M9", 265.330, 70.830],
    ["M9", 252.830, 106.830], ["M9", 252.830, 108.830], ["M9", 252.830, 110.830], ["M9", 252.830, 112.830], ["M9", 252.830, 114.830], ["M9", 252.830, 116.830], ["M9", 252.830, 118.830], ["M9", 252.830, 120.830], ["M9", 259.080, 106.830], ["M9", 259.080, 108.830], ["M9", 259.080, 110.830], ["M9", 259.080, 112.830], ["M9", 259.080, 114.830], ["M9", 259.080, 116.830], ["M9", 259.080, 118.830], ["M9", 259.080, 120.830], ["M9", 265.330, 106.830], ["M9", 265.330, 108.830], ["M9", 265.330, 110.830], ["M9", 265.330, 112.830], ["M9", 265.330, 114.830], ["M9", 265.330, 116.830], ["M9", 265.330, 118.830], ["M9", 265.330, 120.830],
    ["M9", 252.830, 156.830], ["M9", 252.830, 158.830], ["M9", 252.830, 160.830], ["M9", 252.830, 162.830], ["M9", 252.830, 164.830], ["M9", 252.830, 166.830], ["M9", 252.830, 168.830], ["M9", 252.830, 170.830], ["M9", 259.080, 156.830], ["M9", 259.080, 158.830], ["M9", 259.080, 160.830], ["M9", 259.080, 162.830], ["M9", 259.080, 164.830], ["M9", 259.080, 166.830], ["M9", 259.080, 168.830], ["M9", 259.080, 170.830], ["M9", 265.330, 156.830], ["M9", 265.330, 158.830], ["M9", 265.330, 160.830], ["M9", 265.330, 162.830], ["M9", 265.330, 164.830], ["M9", 265.330, 166.830], ["M9", 265.330, 168.830], ["M9", 265.330, 170.830],
    ["M9", 302.830, 6.830], ["M9", 302.830, 8.830], ["M9", 302.830, 10.830], ["M9", 302.830, 12.830], ["M9", 302.830, 14.830], ["M9", 302.830, 16.830], ["M9", 302.830, 18.830], ["M9", 302.830, 20.830], ["M9", 309.080, 6.830], ["M9", 309.080, 8.830], ["M9", 309.080, 10.830], ["M9", 309.080, 12.830], ["M9", 309.080, 14.830], ["M9", 309.080, 16.830], ["M9", 309.080, 18.830], ["M9", 309.080, 20.830], ["M9", 315.330, 6.830], ["M9", 315.330, 8.830], ["M9", 315.330, 10.830], ["M9", 315.330, 12.830], ["M9", 315.330, 14.830], ["M9", 315.330, 16.830], ["M9", 315.330, 18.830], ["M9", 315.330, 20.830],
    ["M9", 302.830, 56.830], ["M9", 302.830, 58.830], ["M9", 302.830, 60.830], ["M9", 302.830, 62.830], ["M9", 302.830, 64.830], ["M9", 302.830, 66.830], ["M9", 302.830, 68.830], ["M9", 302.830, 70.830], ["M9", 309.080, 56.830], ["M9", 309.080, 58.830], ["M9", 309.080, 60.830], ["M9", 309.080, 62.830], ["M9", 309.080, 64.830], ["M9", 309.080, 66.830], ["M9", 309.080, 68.830], ["M9", 309.080, 70.830], ["M9", 315.330, 56.830], ["M9", 315.330, 58.830], ["M9", 315.330, 60.830], ["M9", 315.330, 62.830], ["M9", 315.330, 64.830], ["M9", 315.330, 66.830], ["M9", 315.330, 68.830], ["M9", 315.330, 70.830],
    ["M9", 302.830, 106.830], ["M9", 302.830, 108.830], ["M9", 302.830, 110.830], ["M9", 302.830, 112.830], ["M9", 302.830, 114.830], ["M9", 302.830, 116.830], ["M9", 302.830, 118.830], ["M9", 302.830, 120.830], ["M9", 309.080, 106.830], ["M9", 309.080, 108.830], ["M9", 309.080, 110.830], ["M9", 309.080, 112.830], ["M9", 309.080, 114.830], ["M9", 309.080, 116.830], ["M9", 309.080, 118.830], ["M9", 309.080, 120.830], ["M9", 315.330, 106.830], ["M9", 315.330, 108.830], ["M9", 315.330, 110.830], ["M9", 315.330, 112.830], ["M9", 315.330, 114.830], ["M9", 315.330, 116.830], ["M9", 315.330, 118.830], ["M9", 315.330, 120.830],
    ["M9", 302.830, 156.830], ["M9", 302.830, 158.830], ["M9", 302.830, 160.830], ["M9", 302.830, 162.830], ["M9", 302.830, 164.830], ["M9", 302.830, 166.830], ["M9", 302.830, 168.830], ["M9", 302.830, 170.830], ["M9", 309.080, 156.830], ["M9", 309.080, 158.830], ["M9", 309.080, 160.830], ["M9", 309.080, 162.830], ["M9", 309.080, 164.830], ["M9", 309.080, 166.830], ["M9", 309.080, 168.830], ["M9", 309.080, 170.830], ["M9", 315.330, 156.830], ["M9", 315.330, 158.830], ["M9", 315.330, 160.830], ["M9", 315.330, 162.830], ["M9", 315.330, 164.830], ["M9", 315.330, 166.830], ["M9", 315.330, 168.830], ["M9", 315.330, 170.830],
    ["M9", 352.830, 6.830], ["M9", 352.830, 8.830], ["M9", 352.830, 10.830], ["M9", 352.830, 12.830], ["M9", 352.830, 14.830], ["M9", 352.830, 16.830], ["M9", 352.830, 18.830], ["M9", 352.830, 20.830], ["M9", 359.080, 6.830], ["M9", 359.080, 8.830], ["M9", 359.080, 10.830], ["M9", 359.080, 12.830], ["M9", 359.080, 14.830], ["M9", 359.080, 16.830], ["M9", 359.080, 18.830], ["M9", 359.080, 20.830], ["M9", 365.330, 6.830], ["M9", 365.330, 8.830], ["M9", 365.330, 10.830], ["M9", 365.330, 12.830], ["M9", 365.330, 14.830], ["M9", 365.330, 16.830], ["M9", 365.330, 18.830], ["M9", 365.330, 20.830],
    ["M9", 352.830, 56.830], ["M9", 352.830, 58.830], ["M9", 352.830, 60.830], ["M9", 352.830, 62.830], ["M9", 352.830, 64.830], ["M9", 352.830, 66.830], ["M9", 352.830, 68.830], ["M9", 352.830, 70.830], ["M9", 359.080, 56.830], ["M9", 359.080, 58.830], ["M9", 359.080, 60.830], ["M9", 359.080, 62.830], ["M9", 359.080, 64.830], ["M9", 359.080, 66.830], ["M9", 359.080, 68.830], ["M9", 359.080, 70.830], ["M9", 365.330, 56.830], ["M9", 365.330, 58.830], ["M9", 365.330, 60.830], ["M9", 365.330, 62.830], ["M9", 365.330, 64.830], ["M9", 365.330, 66.830], ["M9", 365.330, 68.830], ["M9", 365.330, 70.830],
    ["M9", 352.830, 106.830], ["M9", 352.830, 108.830], ["M9", 352.830, 110.830], ["M9", 352.830, 112.830], ["M9", 352.830, 114.830], ["M9", 352.830, 116.830], ["M9", 352.830, 118.830], ["M9", 352.830, 120.830], ["M9", 359.080, 106.830], ["M9", 359.080, 108.830], ["M9", 359.080, 110.830], ["M9", 359.080, 112.830], ["M9", 359.080, 114.830], ["M9", 359.080, 116.830], ["M9", 359.080, 118.830], ["M9", 359.080, 120.830], ["M9", 365.330, 106.830], ["M9", 365.330, 108.830], ["M9", 365.330, 110.830], ["M9", 365.330, 112.830], ["M9", 365.330, 114.830], ["M9", 365.330, 116.830], ["M9", 365.330, 118.830], ["M9", 365.330, 120.830],
    ["M9", 352.830, 156.830], ["M9", 352.830, 158.830], ["M9", 352.830, 160.830], ["M9", 352.830, 162.830], ["M9", 352.830, 164.830], ["M9", 352.830, 166.830], ["M9", 352.830, 168.830], ["M9", 352.830, 170.830], ["M9", 359.080, 156.830], ["M9", 359.080, 158.830], ["M9", 359.080, 160.830], ["M9", 359.080, 162.830], ["M9", 359.080, 164.830], ["M9", 359.080, 166.830], ["M9", 359.080, 168.830], ["M9", 359.080, 170.830], ["M9", 365.330, 156.830], ["M9", 365.330, 158.830], ["M9", 365.330, 160.830], ["M9", 365.330, 162.830], ["M9", 365.330, 164.830], ["M9", 365.330, 166.830], ["M9", 365.330, 168.830], ["M9", 365.330, 170.830],
    ["M9", 402.830, 6.830], ["M9", 402.830, 8.830], ["M9", 402.830, 10.830], ["M9", 402.830, 12.830], ["M9", 402.830, 14.830], ["M9", 402.830, 16.830], ["M9", 402.830, 18.830], ["M9", 402.830, 20.830], ["M9", 409.080, 6.830], ["M9", 409.080, 8.830], ["M9", 409.080, 10.830], ["M9", 409.080, 12.830], ["M9", 409.080, 14.830], ["M9", 409.080, 16.830], ["M9", 409.080, 18.830], ["M9", 409.080, 20.830], ["M9", 415.330, 6.830], ["M9", 415.330, 8.830], ["M9", 415.330, 10.830], ["M9", 415.330, 12.830], ["M9", 415.330, 14.830], ["M9", 415.330, 16.830], ["M9", 415.330, 18.830], ["M9", 415.330, 20.830],
    ["M9", 402.830, 56.830], ["M9", 402.830, 58.830], ["M9", 402.830, 60.830], ["M9", 402.830, 62.830], ["M9", 402.830, 64.830], ["M9", 402.830, 66.830], ["M9", 402.830, 68.830], ["M9", 402.830, 70.830], ["M9", 409.080, 56.830], ["M9", 409.080, 58.830], ["M9", 409.080, 60.830], ["M9", 409.080, 62.830], ["M9", 409.080, 64.830], ["M9", 409.080, 66.830], ["M9", 409.080, 68.830], ["M9", 409.080, 70.830], ["M9", 415.330, 56.830], ["M9", 415.330, 58.830], ["M9", 415.330, 60.830], ["M9", 415.330, 62.830], ["M9", 415.330, 64.830], ["M9", 415.330, 66.830], ["M9", 415.330, 68.830], ["M9", 415.330, 70.830],
    ["M9", 402.830, 106.830], ["M9", 402.830, 108.830], ["M9", 402.830, 110.830], ["M9", 402.830, 112.830], ["M9", 402.830, 114.830], ["M9", 402.830, 116.830], ["M9", 402.830, 118.830], ["M9", 402.830, 120.830], ["M9", 409.080, 106.830], ["M9", 409.080, 108.830], ["M9", 409.080, 110.830], ["M9", 409.080, 112.830], ["M9", 409.080, 114.830], ["M9", 409.080, 116.830], ["M9", 409.080, 118.830], ["M9", 409.080, 120.830], ["M9", 415.330, 106.830], ["M9", 415.330, 108.830], ["M9", 415.330, 110.830], ["M9", 415.330, 112.830], ["M9", 415.330, 114.830], ["M9", 415.330, 116.830], ["M9", 415.330, 118.830], ["M9", 415.330, 120.830],
    ["M9", 402.830, 156.830], ["M9", 402.830, 158.830], ["M9", 402.830, 160.830], ["M9", 402.830, 162.830], ["M9", 402.830, 164.830], ["M9", 402.830, 166.830], ["M9", 402.830, 168.830], ["M9", 402.830, 170.830], ["M9", 409.080, 156.830], ["M9", 409.080, 158.830], ["M9", 409.080, 160.830], ["M9", 409.080, 162.830], ["M9", 409.080, 164.830], ["M9", 409.080, 166.830], ["M9", 409.080, 168.830], ["M9", 409.080, 170.830], ["M9", 415.330, 156.830], ["M9", 415.330, 158.830], ["M9", 415.330, 160.830], ["M9", 415.330, 162.830], ["M9", 415.330, 164.830], ["M9", 415.330, 166.830], ["M9", 415.330, 168.830], ["M9", 415.330, 170.830],
]
sources.VSS = [
    ["M9", 31.080, 31.830], ["M9", 31.080, 33.830], ["M9", 31.080, 35.830], ["M9", 31.080, 37.830], ["M9", 31.080, 39.830], ["M9", 31.080, 41.830], ["M9", 31.080, 43.830], ["M9", 31.080, 45.830], ["M9", 37.330, 31.830], ["M9", 37.330, 33.830], ["M9", 37.330, 35.830], ["M9", 37.330, 37.830], ["M9", 37.330, 39.830], ["M9", 37.330, 41.830], ["M9", 37.330, 43.830], ["M9", 37.330, 45.830],
    ["M9", 31.080, 81.830], ["M9", 31.080, 83.830], ["M9", 31.080, 85.830], ["M9", 31.080, 87.830], ["M9", 31.080, 89.830], ["M9", 31.080, 91.830], ["M9", 31.080, 93.830], ["M9", 31.080, 95.830], ["M9", 37.330, 81.830], ["M9", 37.330, 83.830], ["M9", 37.330, 85.830], ["M9", 37.330, 87.830], ["M9", 37.330, 89.830], ["M9", 37.330, 91.830], ["M9", 37.330, 93.830], ["M9", 37.330, 95.830],
    ["M9", 31.080, 131.830], ["M9", 31.080, 133.830], ["M9", 31.080, 135.830], ["M9", 31.080, 137.830], ["M9", 31.080, 139.830], ["M9", 31.080, 141.830], ["M9", 31.080, 143.830], ["M9", 31.080, 145.830], ["M9", 37.330, 131.830], ["M9", 37.330, 133.830], ["M9", 37.330, 135.830], ["M9", 37.330, 137.830], ["M9", 37.330, 139.830], ["M9", 37.330, 141.830], ["M9", 37.330, 143.830], ["M9", 37.330, 145.830],
    ["M9", 81.080, 31.830], ["M9", 81.080, 33.830], ["M9", 81.080, 35.830], ["M9", 81.080, 37.830], ["M9", 81.080, 39.830], ["M9", 81.080, 41.830], ["M9", 81.080, 43.830], ["M9", 81.080, 45.830], ["M9", 87.330, 31.830], ["M9", 87.330, 33.830], ["M9", 87.330, 35.830], ["M9", 87.330, 37.830], ["M9", 87.330, 39.830], ["M9", 87.330, 41.830], ["M9", 87.330, 43.830], ["M9", 87.330, 45.830],
    ["M9", 81.080, 81.830], ["M9", 81.080, 83.830], ["M9", 81.080, 85.830], ["M9", 81.080, 87.830], ["M9", 81.080, 89.830], ["M9", 81.080, 91.830], ["M9", 81.080, 93.830], ["M9", 81.080, 95.830], ["M9", 87.330, 81.830], ["M9", 87.330, 83.830], ["M9", 87.330, 85.830], ["M9", 87.330, 87.830], ["M9", 87.330, 89.830], ["M9", 87.330, 91.830], ["M9", 87.330, 93.830], ["M9", 87.330, 95.830],
    ["M9", 81.080, 131.830], ["M9", 81.080, 133.830], ["M9", 81.080, 135.830], ["M9", 81.080, 137.830], ["M9", 81.080, 139.830], ["M9", 81.080, 141.830], ["M9", 81.080, 143.830], ["M9", 81.080, 145.830], ["M9", 87.330, 131.830], ["M9", 87.330, 133.830], ["M9", 87.330, 135.830], ["M9", 87.330, 137.830], ["M9", 87.330, 139.830], ["M9", 87.330, 141.830], ["M9", 87.330, 143.830], ["M9", 87.330, 145.830],
    ["M9", 131.080, 31.830], ["M9", 131.080, 33.830], ["M9", 131.080, 35.830], ["M9", 131.080, 37.830], ["M9", 131.080, 39.830], ["M9", 131.080, 41.830], ["M9", 131.080, 43.830], ["M9", 131.080, 45.830], ["M9", 137.330, 31.830], ["M9", 137.330, 33.830], ["M9", 137.330, 35.830], ["M9", 137.330, 37.830], ["M9", 137.330, 39.830], ["M9", 137.330, 41.830], ["M9", 137.330, 43.830], ["M9", 137.330, 45.830],
    ["M9", 131.080, 81.830], ["M9", 131.080, 83.830], ["M9", 131.080, 85.830], ["M9", 131.080, 87.830], ["M9", 131.080, 89.830], ["M9", 131.080, 91.830], ["M9", 131.080, 93.830], ["M9", 131.080, 95.830], ["M9", 137.330, 81.830], ["M9", 137.330, 83.830], ["M9", 137.330, 85.830], ["M9", 137.330, 87.830], ["M9", 137.330, 89.830], ["M9", 137.330, 91.830], ["M9", 137.330, 93.830], ["M9", 137.330, 95.830],
    ["M9", 131.080, 131.830], ["M9", 131.080, 133.830], ["M9", 131.080, 135.830], ["M9", 131.080, 137.830], ["M9", 131.080, 139.830], ["M9", 131.080, 141.830], ["M9", 131.080, 143.830], ["M9", 131.080, 145.830], ["M9", 137.330, 131.830], ["M9", 137.330, 133.830], ["M9", 137.330, 135.830], ["M9", 137.330, 137.830], ["M9", 137.330, 139.830], ["M9", 137.330, 141.830], ["M9", 137.330, 143.830], ["M9", 137.330, 145.830],
    ["M9", 181.080, 31.830], ["M9", 181.080, 33.830], ["M9", 181.080, 35.830], ["M9", 181.080, 37.830], ["M9", 181.080, 39.830], ["M9", 181.080, 41.830], ["M9", 181.080, 43.830], ["M9", 181.080, 45.830], ["M9", 187.330, 31.830], ["M9", 187.330, 33.830], ["M9", 187.330, 35.830], ["M9", 187.330, 37.830], ["M9", 187.330, 39.830], ["M9", 187.330, 41.830], ["M9", 187.330, 43.830], ["M9", 187.330, 45.830],
    ["M9", 181.080, 81.830], ["M9", 181.080, 83.830], ["M9", 181.080, 85.830], ["M9", 181.080, 87.830], ["M9", 181.080, 89.830], ["M9", 181.080, 91.830], ["M9", 181.080, 93.830], ["M9", 181.080, 95.830], ["M9", 187.330, 81.830], ["M9", 187.330, 83.830], ["M9", 187.330, 85.830], ["M9", 187.330, 87.830], ["M9", 187.330, 89.830], ["M9", 187.330, 91.830], ["M9", 187.330, 93.830], ["M9", 187.330, 95.830],
    ["M9", 181.080, 131.830], ["M9", 181.080, 133.830], ["M9", 181.080, 135.830], ["M9", 181.080, 137.830], ["M9", 181.080, 139.830], ["M9", 181.080, 141.830], ["M9", 181.080, 143.830], ["M9", 181.080, 145.830], ["M9", 187.330, 131.830], ["M9", 187.330, 133.830], ["M9", 187.330, 135.830], ["M9", 187.330, 137.830], ["M9", 187.330, 139.830], ["M9", 187.330, 141.830], ["M9", 187.330, 143.830], ["M9", 187.330, 145.830],
    ["M9", 231.080, 31.830], ["M9", 231.080, 33.830], ["M9", 231.080, 35.830], ["M9", 231.080, 37.830], ["M9", 231.080, 39.830], ["M9", 231.080, 41.830], ["M9", 231.080, 43.830], ["M9", 231.080, 45.830], ["M9", 237.330, 31.830], ["M9", 237.330, 33.830], ["M9", 237.330, 35.830], ["M9", 237.330, 37.830], ["M9", 237.330, 39.830], ["M9", 237.330, 41.830], ["M9", 237.330, 43.830], ["M9", 237.330, 45.830],
    ["M9", 231.080, 81.830], ["M9", 231.080, 83.830], ["M9", 231.080, 85.830], ["M9", 231.080, 87.830], ["M9", 231.080, 89.830], ["M9", 231.080, 91.830], ["M9", 231.080, 93.830], ["M9", 231.080, 95.830], ["M9", 237.330, 81.830], ["M9", 237.330, 83.830], ["M9", 237.330, 85.830], ["M9", 237.330, 87.830], ["M9", 237.330, 89.830], ["M9", 237.330, 91.830], ["M9", 237.330, 93.830], ["M9", 237.330, 95.830],
    ["M9", 231.080, 131.830], ["M9", 231.080, 133.830], ["M9", 231.080, 135.830], ["M9", 231.080, 137.830], ["M9", 231.080, 139.830], ["M9", 231.080, 141.830], ["M9", 231.080, 143.830], ["M9", 231.080, 145.830], ["M9", 237.330, 131.830], ["M9", 237.330, 133.830], ["M9", 237.330, 135.830], ["M9", 237.330, 137.830], ["M9", 237.330, 139.830], ["M9", 237.330, 141.830], ["M9", 237.330, 143.830], ["M9", 237.330, 145.830],
    ["M9", 281.080, 31.830], ["M9", 281.080, 33.830], ["M9", 281.080, 35.830], ["M9", 281.080, 37.830], ["M9", 281.080, 39.830], ["M9", 281.080, 41.830], ["M9", 281.080, 43.830], ["M9", 281.080, 45.830], ["M9", 287.330, 31.830], ["M9", 287.330, 33.830], ["M9", 287.330, 35.830], ["M9", 287.330, 37.830], ["M9", 287.330, 39.830], ["M9", 287.330, 41.830], ["M9", 287.330, 43.830], ["M9", 287.330, 45.830],
    ["M9", 281.080, 81.830], ["M9", 281.080, 83.830], ["M9", 281.080, 85.830], ["M9", 281.080, 87.830], ["M9", 281.080, 89.830], ["M9", 281.080, 91.830], ["M9", 281.080, 93.830], ["M9", 281.080, 95.830], ["M9", 287.330, 81.830], ["M9", 287.330, 83.830], ["M9", 287.330, 85.830], ["M9", 287.330, 87.830], ["M9", 287.330, 89.830], ["M9", 287.330, 91.830], ["M9", 287.330, 93.830], ["M9", 287.330, 95.830],
    ["M9", 281.080, 131.830], ["M9", 281.080, 133.830], ["M9", 281.080, 135.830], ["M9", 281.080, 137.830], ["M9", 281.080, 139.830], ["M9", 281.080, 141.830], ["M9", 281.080, 143.830], ["M9", 281.080, 145.830], ["M9", 287.330, 131.830], ["M9", 287.330, 133.830], ["M9", 287.330, 135.830], ["M9", 287.330, 137.830], ["M9", 287.330, 139.830], ["M9", 287.330, 141.830], ["M9", 287.330, 143.830], ["M9", 287.330, 145.830],
    ["M9", 331.080, 31.830], ["M9", 331.080, 33.830], ["M9", 331.080, 35.830], ["M9", 331.080, 37.830], ["M9", 331.080, 39.830], ["M9", 331.080, 41.830], ["M9", 331.080, 43.830], ["M9", 331.080, 45.830], ["M9", 337.330, 31.830], ["M9", 337.330, 33.830], ["M9", 337.330, 35.830], ["M9", 337.330, 37.830], ["M9", 337.330, 39.830], ["M9", 337.330, 41.830], ["M9", 337.330, 43.830], ["M9", 337.330, 45.830],
    ["M9", 331.080, 81.830], ["M9", 331.080, 83.830], ["M9", 331.080, 85.830], ["M9", 331.080, 87.830], ["M9", 331.080, 89.830], ["M9", 331.080, 91.830], ["M9", 331.080, 93.830], ["M9", 331.080, 95.830], ["M9", 337.330, 81.830], ["M9", 337.330, 83.830], ["M9", 337.330, 85.830], ["M9", 337.330, 87.830], ["M9", 337.330, 89.830], ["M9", 337.330, 91.830], ["M9", 337.330, 93.830], ["M9", 337.330, 95.830],
    ["M9", 331.080, 131.830], ["M9", 331.080, 133.830], ["M9", 331.080, 135.830], ["M9", 331.080, 137.830], ["M9", 331.080, 139.830], ["M9", 331.080, 141.830], ["M9", 331.080, 143.830], ["M9", 331.080, 145.830], ["M9", 337.330, 131.830], ["M9", 337.330, 133.830], ["M9", 337.330, 135.830], ["M9", 337.330, 137.830], ["M9", 337.330, 139.830], ["M9", 337.330, 141.830], ["M9", 337.330, 143.830], ["M9", 337.330, 145.830],
    ["M9", 381.080, 31.830], ["M9", 381.080, 33.830], ["M9", 381.080, 35.830], ["M9", 381.080, 37.830], ["M9", 381.080, 39.830], ["M9", 381.080, 41.830], ["M9", 381.080, 43.830], ["M9", 381.080, 45.830], ["M9", 387.330, 31.830], ["M9", 387.330, 33.830], ["M9", 387.330, 35.830], ["M9", 387.330, 37.830], ["M9", 387.330, 39.830], ["M9", 387.330, 41.830], ["M9", 387.330, 43.830], ["M9", 387.330, 45.830],
    ["M9", 381.080, 81.830], ["M9", 381.080, 83.830], ["M9", 381.080, 85.830], ["M9", 381.080, 87.830], ["M9", 381.080, 89.830], ["M9", 381.080, 91.830], ["M9", 381.080, 93.830], ["M9", 381.080, 95.830], ["M9", 387.330, 81.830], ["M9", 387.330, 83.830], ["M9", 387.330, 85.830], ["M9", 387.330, 87.830], ["M9", 387.330, 89.830], ["M9", 387.330, 91.830], ["M9", 387.330, 93.830], ["M9", 387.330, 95.830],
    ["M9", 381.080, 131.830], ["M9", 381.080, 133.830], ["M9", 381.080, 135.830], ["M9", 381.080, 137.830], ["M9", 381.080, 139.830], ["M9", 381.080, 141.830], ["M9", 381.080, 143.830], ["M9", 381.080, 145.830], ["M9", 387.330, 131.830], ["M9", 387.330, 133.830], ["M9", 387.330, 135.830], ["M9", 387.330, 137.830], ["M9", 387.330, 139.830], ["M9", 387.330, 141.830], ["M9", 387.330, 143.830], ["M9", 387.330, 145.830],
    ["M9", 431.080, 31.830], ["M9", 431.080, 33.830], ["M9", 431.080, 35.830], ["M9", 431.080, 37.830], ["M9", 431.080, 39.830], ["M9", 431.080, 41.830], ["M9", 431.080, 43.830], ["M9", 431.080, 45.830], ["M9", 437.330, 31.830], ["M9", 437.330, 33.830], ["M9", 437.330, 35.830], ["M9", 437.330, 37.830], ["M9", 437.330, 39.830], ["M9", 437.330, 41.830], ["M9", 437.330, 43.830], ["M9", 437.330, 45.830],
    ["M9", 431.080, 81.830], ["M9", 431.080, 83.830], ["M9", 431.080, 85.830], ["M9", 431.080, 87.830], ["M9", 431.080, 89.830], ["M9", 431.080, 91.830], ["M9", 431.080, 93.830], ["M9", 431.080, 95.830], ["M9", 437.330, 81.830], ["M9", 437.330, 83.830], ["M9", 437.330, 85.830], ["M9", 437.330, 87.830], ["M9", 437.330, 89.830], ["M9", 437.330, 91.830], ["M9", 437.330, 93.830], ["M9", 437.330, 95.830],
    ["M9", 431.080, 131.830], ["M9", 431.080, 133.830], ["M9", 431.080, 135.830], ["M9", 431.080, 137.830], ["M9", 431.080, 139.830], ["M9", 431.080, 141.830], ["M9", 431.080, 143.830], ["M9", 431.080, 145.830], ["M9", 437.330, 131.830], ["M9", 437.330, 133.830], ["M9", 437.330, 135.830], ["M9", 437.330, 137.830], ["M9", 437.330, 139.830], ["M9", 437.330, 141.830], ["M9", 437.330, 143.830], ["M9", 437.330, 145.830],
]
