# Strip height, shared by the partitions and the top

# Both partitions take this height, so that their bus pins meet straight across the channels.
# The first synthesis at 51 ready entries sized the four slices at 4 x 14,000 um2 of core (52%)
# and the scheduler at 17,000 um2 (54%). Over the 139.6 um core of a 142 um partition they are
# 102.6 and 124.3 um wide, so the strip takes 28 + 124.3 + 4 x 102.6 + 20 um of regions plus six
# 6 um channels, 619 um. The die is then 142 + 16 = 158 um high (the north band and spacing) and
# 4 x 158 = 632 um wide, which leaves 13 um to the two columns. At 140 um the strip would not fit.
export PARTITION_HEIGHT = 142
