# ============================================================================
# lsh_builder.power.toml
# Top supply sources under the bump pads
# ============================================================================
# Written by checks/bump_sources.tcl (make bump-sources) from build/lsh_builder/6_final.odb.
# Points on the M9 straps under pads of 16 um, 50 um apart for each rail.
# One line a pad.

[power]
sources.VDD = [
    ["M9", 8.680, 6.630], ["M9", 8.680, 8.230], ["M9", 8.680, 9.830], ["M9", 8.680, 11.430], ["M9", 8.680, 13.030], ["M9", 8.680, 14.630], ["M9", 8.680, 16.230], ["M9", 8.680, 17.830], ["M9", 8.680, 19.430], ["M9", 8.680, 21.030],
    ["M9", 8.680, 56.630], ["M9", 8.680, 58.230], ["M9", 8.680, 59.830], ["M9", 8.680, 61.430], ["M9", 8.680, 63.030], ["M9", 8.680, 64.630], ["M9", 8.680, 66.230], ["M9", 8.680, 67.830], ["M9", 8.680, 69.430], ["M9", 8.680, 71.030],
    ["M9", 8.680, 106.630], ["M9", 8.680, 108.230], ["M9", 8.680, 109.830], ["M9", 8.680, 111.430], ["M9", 8.680, 113.030], ["M9", 8.680, 114.630], ["M9", 8.680, 116.230], ["M9", 8.680, 117.830], ["M9", 8.680, 119.430], ["M9", 8.680, 121.030],
    ["M9", 8.680, 156.630], ["M9", 8.680, 158.230], ["M9", 8.680, 159.830], ["M9", 8.680, 161.430], ["M9", 8.680, 163.030], ["M9", 8.680, 164.630], ["M9", 8.680, 166.230], ["M9", 8.680, 167.830], ["M9", 8.680, 169.430], ["M9", 8.680, 171.030],
    ["M9", 58.680, 6.630], ["M9", 58.680, 8.230], ["M9", 58.680, 9.830], ["M9", 58.680, 11.430], ["M9", 58.680, 13.030], ["M9", 58.680, 14.630], ["M9", 58.680, 16.230], ["M9", 58.680, 17.830], ["M9", 58.680, 19.430], ["M9", 58.680, 21.030],
    ["M9", 58.680, 56.630], ["M9", 58.680, 58.230], ["M9", 58.680, 59.830], ["M9", 58.680, 61.430], ["M9", 58.680, 63.030], ["M9", 58.680, 64.630], ["M9", 58.680, 66.230], ["M9", 58.680, 67.830], ["M9", 58.680, 69.430], ["M9", 58.680, 71.030],
    ["M9", 58.680, 106.630], ["M9", 58.680, 108.230], ["M9", 58.680, 109.830], ["M9", 58.680, 111.430], ["M9", 58.680, 113.030], ["M9", 58.680, 114.630], ["M9", 58.680, 116.230], ["M9", 58.680, 117.830], ["M9", 58.680, 119.430], ["M9", 58.680, 121.030],
    ["M9", 58.680, 156.630], ["M9", 58.680, 158.230], ["M9", 58.680, 159.830], ["M9", 58.680, 161.430], ["M9", 58.680, 163.030], ["M9", 58.680, 164.630], ["M9", 58.680, 166.230], ["M9", 58.680, 167.830], ["M9", 58.680, 169.430], ["M9", 58.680, 171.030],
    ["M9", 108.680, 6.630], ["M9", 108.680, 8.230], ["M9", 108.680, 9.830], ["M9", 108.680, 11.430], ["M9", 108.680, 13.030], ["M9", 108.680, 14.630], ["M9", 108.680, 16.230], ["M9", 108.680, 17.830], ["M9", 108.680, 19.430], ["M9", 108.680, 21.030],
    ["M9", 108.680, 56.630], ["M9", 108.680, 58.230], ["M9", 108.680, 59.830], ["M9", 108.680, 61.430], ["M9", 108.680, 63.030], ["M9", 108.680, 64.630], ["M9", 108.680, 66.230], ["M9", 108.680, 67.830], ["M9", 108.680, 69.430], ["M9", 108.680, 71.030],
    ["M9", 108.680, 106.630], ["M9", 108.680, 108.230], ["M9", 108.680, 109.830], ["M9", 108.680, 111.430], ["M9", 108.680, 113.030], ["M9", 108.680, 114.630], ["M9", 108.680, 116.230], ["M9", 108.680, 117.830], ["M9", 108.680, 119.430], ["M9", 108.680, 121.030],
    ["M9", 108.680, 156.630], ["M9", 108.680, 158.230], ["M9", 108.680, 159.830], ["M9", 108.680, 161.430], ["M9", 108.680, 163.030], ["M9", 108.680, 164.630], ["M9", 108.680, 166.230], ["M9", 108.680, 167.830], ["M9", 108.680, 169.430], ["M9", 108.680, 171.030],
    ["M9", 158.680, 6.630], ["M9", 158.680, 8.230], ["M9", 158.680, 9.830], ["M9", 158.680, 11.430], ["M9", 158.680, 13.030], ["M9", 158.680, 14.630], ["M9", 158.680, 16.230], ["M9", 158.680, 17.830], ["M9", 158.680, 19.430], ["M9", 158.680, 21.030],
    ["M9", 158.680, 56.630], ["M9", 158.680, 58.230], ["M9", 158.680, 59.830], ["M9", 158.680, 61.430], ["M9", 158.680, 63.030], ["M9", 158.680, 64.630], ["M9", 158.680, 66.230], ["M9", 158.680, 67.830], ["M9", 158.680, 69.430], ["M9", 158.680, 71.030],
    ["M9", 158.680, 106.630], ["M9", 158.680, 108.230], ["M9", 158.680, 109.830], ["M9", 158.680, 111.430], ["M9", 158.680, 113.030], ["M9", 158.680, 114.630], ["M9", 158.680, 116.230], ["M9", 158.680, 117.830], ["M9", 158.680, 119.430], ["M9", 158.680, 121.030],
    ["M9", 158.680, 156.630], ["M9", 158.680, 158.230], ["M9", 158.680, 159.830], ["M9", 158.680, 161.430], ["M9", 158.680, 163.030], ["M9", 158.680, 164.630], ["M9", 158.680, 166.230], ["M9", 158.680, 167.830], ["M9", 158.680, 169.430], ["M9", 158.680, 171.030],
    ["M9", 208.680, 6.630], ["M9", 208.680, 8.230], ["M9", 208.680, 9.830], ["M9", 208.680, 11.430], ["M9", 208.680, 13.030], ["M9", 208.680, 14.630], ["M9", 208.680, 16.230], ["M9", 208.680, 17.830], ["M9", 208.680, 19.430], ["M9", 208.680, 21.030],
    ["M9", 208.680, 56.630], ["M9", 208.680, 58.230], ["M9", 208.680, 59.830], ["M9", 208.680, 61.430], ["M9", 208.680, 63.030], ["M9", 208.680, 64.630], ["M9", 208.680, 66.230], ["M9", 208.680, 67.830], ["M9", 208.680, 69.430], ["M9", 208.680, 71.030],
    ["M9", 208.680, 106.630], ["M9", 208.680, 108.230], ["M9", 208.680, 109.830], ["M9", 208.680, 111.430], ["M9", 208.680, 113.030], ["M9", 208.680, 114.630], ["M9", 208.680, 116.230], ["M9", 208.680, 117.830], ["M9", 208.680, 119.430], ["M9", 208.680, 121.030],
    ["M9", 208.680, 156.630], ["M9", 208.680, 158.230], ["M9", 208.680, 159.830], ["M9", 208.680, 161.430], ["M9", 208.680, 163.030], ["M9", 208.680, 164.630], ["M9", 208.680, 166.230], ["M9", 208.680, 167.830], ["M9", 208.680, 169.430], ["M9", 208.680, 171.030],
    ["M9", 258.680, 6.630], ["M9", 258.680, 8.230], ["M9", 258.680, 9.830], ["M9", 258.680, 11.430], ["M9", 258.680, 13.030], ["M9", 258.680, 14.630], ["M9", 258.680, 16.230], ["M9", 258.680, 17.830], ["M9", 258.680, 19.430], ["M9", 258.680, 21.030],
    ["M9", 258.680, 56.630], ["M9", 258.680, 58.230], ["M9", 258.680, 59.830], ["M9", 258.680, 61.430], ["M9", 258.680, 63.030], ["M9", 258.680, 64.630], ["M9", 258.680, 66.230], ["M9", 258.680, 67.830], ["M9", 258.680, 69.430], ["M9", 258.680, 71.030],
    ["M9", 258.680, 106.630], ["M9", 258.680, 108.230], ["M9", 258.680, 109.830], ["M9", 258.680, 111.430], ["M9", 258.680, 113.030], ["M9", 258.680, 114.630], ["M9", 258.680, 116.230], ["M9", 258.680, 117.830], ["M9", 258.680, 119.430], ["M9", 258.680, 121.030],
    ["M9", 258.680, 156.630], ["M9", 258.680, 158.230], ["M9", 258.680, 159.830], ["M9", 258.680, 161.430], ["M9", 258.680, 163.030], ["M9", 258.680, 164.630], ["M9", 258.680, 166.230], ["M9", 258.680, 167.830], ["M9", 258.680, 169.430], ["M9", 258.680, 171.030],
    ["M9", 308.680, 6.630], ["M9", 308.680, 8.230], ["M9", 308.680, 9.830], ["M9", 308.680, 11.430], ["M9", 308.680, 13.030], ["M9", 308.680, 14.630], ["M9", 308.680, 16.230], ["M9", 308.680, 17.830], ["M9", 308.680, 19.430], ["M9", 308.680, 21.030],
    ["M9", 308.680, 56.630], ["M9", 308.680, 58.230], ["M9", 308.680, 59.830], ["M9", 308.680, 61.430], ["M9", 308.680, 63.030], ["M9", 308.680, 64.630], ["M9", 308.680, 66.230], ["M9", 308.680, 67.830], ["M9", 308.680, 69.430], ["M9", 308.680, 71.030],
    ["M9", 308.680, 106.630], ["M9", 308.680, 108.230], ["M9", 308.680, 109.830], ["M9", 308.680, 111.430], ["M9", 308.680, 113.030], ["M9", 308.680, 114.630], ["M9", 308.680, 116.230], ["M9", 308.680, 117.830], ["M9", 308.680, 119.430], ["M9", 308.680, 121.030],
    ["M9", 308.680, 156.630], ["M9", 308.680, 158.230], ["M9", 308.680, 159.830], ["M9", 308.680, 161.430], ["M9", 308.680, 163.030], ["M9", 308.680, 164.630], ["M9", 308.680, 166.230], ["M9", 308.680, 167.830], ["M9", 308.680, 169.430], ["M9", 308.680, 171.030],
    ["M9", 358.680, 6.630], ["M9", 358.680, 8.230], ["M9", 358.680, 9.830], ["M9", 358.680, 11.430], ["M9", 358.680, 13.030], ["M9", 358.680, 14.630], ["M9", 358.680, 16.230], ["M9", 358.680, 17.830], ["M9", 358.680, 19.430], ["M9", 358.680, 21.030],
    ["M9", 358.680, 56.630], ["M9", 358.680, 58.230], ["M9", 358.680, 59.830], ["M9", 358.680, 61.430], ["M9", 358.680, 63.030], ["M9", 358.680, 64.630], ["M9", 358.680, 66.230], ["M9", 358.680, 67.830], ["M9", 358.680, 69.430], ["M9", 358.680, 71.030],
    ["M9", 358.680, 106.630], ["M9", 358.680, 108.230], ["M9", 358.680, 109.830], ["M9", 358.680, 111.430], ["M9", 358.680, 113.030], ["M9", 358.680, 114.630], ["M9", 358.680, 116.230], ["M9", 358.680, 117.830], ["M9", 358.680, 119.430], ["M9", 358.680, 121.030],
    ["M9", 358.680, 156.630], ["M9", 358.680, 158.230], ["M9", 358.680, 159.830], ["M9", 358.680, 161.430], ["M9", 358.680, 163.030], ["M9", 358.680, 164.630], ["M9", 358.680, 166.230], ["M9", 358.680, 167.830], ["M9", 358.680, 169.430], ["M9", 358.680, 171.030],
    ["M9", 408.680, 6.630], ["M9", 408.680, 8.230], ["M9", 408.680, 9.830], ["M9", 408.680, 11.430], ["M9", 408.680, 13.030], ["M9", 408.680, 14.630], ["M9", 408.680, 16.230], ["M9", 408.680, 17.830], ["M9", 408.680, 19.430], ["M9", 408.680, 21.030],
    ["M9", 408.680, 56.630], ["M9", 408.680, 58.230], ["M9", 408.680, 59.830], ["M9", 408.680, 61.430], ["M9", 408.680, 63.030], ["M9", 408.680, 64.630], ["M9", 408.680, 66.230], ["M9", 408.680, 67.830], ["M9", 408.680, 69.430], ["M9", 408.680, 71.030],
    ["M9", 408.680, 106.630], ["M9", 408.680, 108.230], ["M9", 408.680, 109.830], ["M9", 408.680, 111.430], ["M9", 408.680, 113.030], ["M9", 408.680, 114.630], ["M9", 408.680, 116.230], ["M9", 408.680, 117.830], ["M9", 408.680, 119.430], ["M9", 408.680, 121.030],
    ["M9", 408.680, 156.630], ["M9", 408.680, 158.230], ["M9", 408.680, 159.830], ["M9", 408.680, 161.430], ["M9", 408.680, 163.030], ["M9", 408.680, 164.630], ["M9", 408.680, 166.230], ["M9", 408.680, 167.830], ["M9", 408.680, 169.430], ["M9", 408.680, 171.030],
]
sources.VSS = [
    ["M9", 31.080, 31.630], ["M9", 31.080, 33.230], ["M9", 31.080, 34.830], ["M9", 31.080, 36.430], ["M9", 31.080, 38.030], ["M9", 31.080, 39.630], ["M9", 31.080, 41.230], ["M9", 31.080, 42.830], ["M9", 31.080, 44.430], ["M9", 31.080, 46.030],
    ["M9", 31.080, 81.630], ["M9", 31.080, 83.230], ["M9", 31.080, 84.830], ["M9", 31.080, 86.430], ["M9", 31.080, 88.030], ["M9", 31.080, 89.630], ["M9", 31.080, 91.230], ["M9", 31.080, 92.830], ["M9", 31.080, 94.430], ["M9", 31.080, 96.030],
    ["M9", 31.080, 131.630], ["M9", 31.080, 133.230], ["M9", 31.080, 134.830], ["M9", 31.080, 136.430], ["M9", 31.080, 138.030], ["M9", 31.080, 139.630], ["M9", 31.080, 141.230], ["M9", 31.080, 142.830], ["M9", 31.080, 144.430], ["M9", 31.080, 146.030],
    ["M9", 81.080, 31.630], ["M9", 81.080, 33.230], ["M9", 81.080, 34.830], ["M9", 81.080, 36.430], ["M9", 81.080, 38.030], ["M9", 81.080, 39.630], ["M9", 81.080, 41.230], ["M9", 81.080, 42.830], ["M9", 81.080, 44.430], ["M9", 81.080, 46.030],
    ["M9", 81.080, 81.630], ["M9", 81.080, 83.230], ["M9", 81.080, 84.830], ["M9", 81.080, 86.430], ["M9", 81.080, 88.030], ["M9", 81.080, 89.630], ["M9", 81.080, 91.230], ["M9", 81.080, 92.830], ["M9", 81.080, 94.430], ["M9", 81.080, 96.030],
    ["M9", 81.080, 131.630], ["M9", 81.080, 133.230], ["M9", 81.080, 134.830], ["M9", 81.080, 136.430], ["M9", 81.080, 138.030], ["M9", 81.080, 139.630], ["M9", 81.080, 141.230], ["M9", 81.080, 142.830], ["M9", 81.080, 144.430], ["M9", 81.080, 146.030],
    ["M9", 131.080, 31.630], ["M9", 131.080, 33.230], ["M9", 131.080, 34.830], ["M9", 131.080, 36.430], ["M9", 131.080, 38.030], ["M9", 131.080, 39.630], ["M9", 131.080, 41.230], ["M9", 131.080, 42.830], ["M9", 131.080, 44.430], ["M9", 131.080, 46.030],
    ["M9", 131.080, 81.630], ["M9", 131.080, 83.230], ["M9", 131.080, 84.830], ["M9", 131.080, 86.430], ["M9", 131.080, 88.030], ["M9", 131.080, 89.630], ["M9", 131.080, 91.230], ["M9", 131.080, 92.830], ["M9", 131.080, 94.430], ["M9", 131.080, 96.030],
    ["M9", 131.080, 131.630], ["M9", 131.080, 133.230], ["M9", 131.080, 134.830], ["M9", 131.080, 136.430], ["M9", 131.080, 138.030], ["M9", 131.080, 139.630], ["M9", 131.080, 141.230], ["M9", 131.080, 142.830], ["M9", 131.080, 144.430], ["M9", 131.080, 146.030],
    ["M9", 181.080, 31.630], ["M9", 181.080, 33.230], ["M9", 181.080, 34.830], ["M9", 181.080, 36.430], ["M9", 181.080, 38.030], ["M9", 181.080, 39.630], ["M9", 181.080, 41.230], ["M9", 181.080, 42.830], ["M9", 181.080, 44.430], ["M9", 181.080, 46.030],
    ["M9", 181.080, 81.630], ["M9", 181.080, 83.230], ["M9", 181.080, 84.830], ["M9", 181.080, 86.430], ["M9", 181.080, 88.030], ["M9", 181.080, 89.630], ["M9", 181.080, 91.230], ["M9", 181.080, 92.830], ["M9", 181.080, 94.430], ["M9", 181.080, 96.030],
    ["M9", 181.080, 131.630], ["M9", 181.080, 133.230], ["M9", 181.080, 134.830], ["M9", 181.080, 136.430], ["M9", 181.080, 138.030], ["M9", 181.080, 139.630], ["M9", 181.080, 141.230], ["M9", 181.080, 142.830], ["M9", 181.080, 144.430], ["M9", 181.080, 146.030],
    ["M9", 231.080, 31.630], ["M9", 231.080, 33.230], ["M9", 231.080, 34.830], ["M9", 231.080, 36.430], ["M9", 231.080, 38.030], ["M9", 231.080, 39.630], ["M9", 231.080, 41.230], ["M9", 231.080, 42.830], ["M9", 231.080, 44.430], ["M9", 231.080, 46.030],
    ["M9", 231.080, 81.630], ["M9", 231.080, 83.230], ["M9", 231.080, 84.830], ["M9", 231.080, 86.430], ["M9", 231.080, 88.030], ["M9", 231.080, 89.630], ["M9", 231.080, 91.230], ["M9", 231.080, 92.830], ["M9", 231.080, 94.430], ["M9", 231.080, 96.030],
    ["M9", 231.080, 131.630], ["M9", 231.080, 133.230], ["M9", 231.080, 134.830], ["M9", 231.080, 136.430], ["M9", 231.080, 138.030], ["M9", 231.080, 139.630], ["M9", 231.080, 141.230], ["M9", 231.080, 142.830], ["M9", 231.080, 144.430], ["M9", 231.080, 146.030],
    ["M9", 281.080, 31.630], ["M9", 281.080, 33.230], ["M9", 281.080, 34.830], ["M9", 281.080, 36.430], ["M9", 281.080, 38.030], ["M9", 281.080, 39.630], ["M9", 281.080, 41.230], ["M9", 281.080, 42.830], ["M9", 281.080, 44.430], ["M9", 281.080, 46.030],
    ["M9", 281.080, 81.630], ["M9", 281.080, 83.230], ["M9", 281.080, 84.830], ["M9", 281.080, 86.430], ["M9", 281.080, 88.030], ["M9", 281.080, 89.630], ["M9", 281.080, 91.230], ["M9", 281.080, 92.830], ["M9", 281.080, 94.430], ["M9", 281.080, 96.030],
    ["M9", 281.080, 131.630], ["M9", 281.080, 133.230], ["M9", 281.080, 134.830], ["M9", 281.080, 136.430], ["M9", 281.080, 138.030], ["M9", 281.080, 139.630], ["M9", 281.080, 141.230], ["M9", 281.080, 142.830], ["M9", 281.080, 144.430], ["M9", 281.080, 146.030],
    ["M9", 331.080, 31.630], ["M9", 331.080, 33.230], ["M9", 331.080, 34.830], ["M9", 331.080, 36.430], ["M9", 331.080, 38.030], ["M9", 331.080, 39.630], ["M9", 331.080, 41.230], ["M9", 331.080, 42.830], ["M9", 331.080, 44.430], ["M9", 331.080, 46.030],
    ["M9", 331.080, 81.630], ["M9", 331.080, 83.230], ["M9", 331.080, 84.830], ["M9", 331.080, 86.430], ["M9", 331.080, 88.030], ["M9", 331.080, 89.630], ["M9", 331.080, 91.230], ["M9", 331.080, 92.830], ["M9", 331.080, 94.430], ["M9", 331.080, 96.030],
    ["M9", 331.080, 131.630], ["M9", 331.080, 133.230], ["M9", 331.080, 134.830], ["M9", 331.080, 136.430], ["M9", 331.080, 138.030], ["M9", 331.080, 139.630], ["M9", 331.080, 141.230], ["M9", 331.080, 142.830], ["M9", 331.080, 144.430], ["M9", 331.080, 146.030],
    ["M9", 381.080, 31.630], ["M9", 381.080, 33.230], ["M9", 381.080, 34.830], ["M9", 381.080, 36.430], ["M9", 381.080, 38.030], ["M9", 381.080, 39.630], ["M9", 381.080, 41.230], ["M9", 381.080, 42.830], ["M9", 381.080, 44.430], ["M9", 381.080, 46.030],
    ["M9", 381.080, 81.630], ["M9", 381.080, 83.230], ["M9", 381.080, 84.830], ["M9", 381.080, 86.430], ["M9", 381.080, 88.030], ["M9", 381.080, 89.630], ["M9", 381.080, 91.230], ["M9", 381.080, 92.830], ["M9", 381.080, 94.430], ["M9", 381.080, 96.030],
    ["M9", 381.080, 131.630], ["M9", 381.080, 133.230], ["M9", 381.080, 134.830], ["M9", 381.080, 136.430], ["M9", 381.080, 138.030], ["M9", 381.080, 139.630], ["M9", 381.080, 141.230], ["M9", 381.080, 142.830], ["M9", 381.080, 144.430], ["M9", 381.080, 146.030],
    ["M9", 431.080, 31.630], ["M9", 431.080, 33.230], ["M9", 431.080, 34.830], ["M9", 431.080, 36.430], ["M9", 431.080, 38.030], ["M9", 431.080, 39.630], ["M9", 431.080, 41.230], ["M9", 431.080, 42.830], ["M9", 431.080, 44.430], ["M9", 431.080, 46.030],
    ["M9", 431.080, 81.630], ["M9", 431.080, 83.230], ["M9", 431.080, 84.830], ["M9", 431.080, 86.430], ["M9", 431.080, 88.030], ["M9", 431.080, 89.630], ["M9", 431.080, 91.230], ["M9", 431.080, 92.830], ["M9", 431.080, 94.430], ["M9", 431.080, 96.030],
    ["M9", 431.080, 131.630], ["M9", 431.080, 133.230], ["M9", 431.080, 134.830], ["M9", 431.080, 136.430], ["M9", 431.080, 138.030], ["M9", 431.080, 139.630], ["M9", 431.080, 141.230], ["M9", 431.080, 142.830], ["M9", 431.080, 144.430], ["M9", 431.080, 146.030],
]
