# Bamako-TSU compact part of the 1.25 GHz grade, release 2.2: output queue
# depth 2 in an outline of its own. Every other limit is the level's, in
# tsu.limits.toml, which the compact part's configurations include as well.
kind = "block"
kit = "asap7"

# Die of the compact part: the grade's planning budget. The largest core on
# the site and row grid within it is 106.056 x 127.17 um (1,964 sites by 471
# rows), a die of 108.216 x 129.33 um at the main part's 1.08 um margin.
[[goal]]
figure = "die_area_um2"
max = 14000
