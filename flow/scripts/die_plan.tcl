# Die plan of both levels

# Top caps, channels and strip, in um
# Sizes sit on a grid of 0.432 um across and 2.16 um up, so lane copies keep the site, row and
# track grids.
set cap_width 60.48
set channel_width 10.8
set strip_height 12.96
set south_margin 2.16
set die_aspect 5.0
set lane_count 4

# Lane core margins, in um
set lane_margin_x 0.864
set lane_margin_y 1.08
