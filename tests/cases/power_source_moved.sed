# one VDD feed point of the first bump moved by a strap pitch, as a toml left from another outline would hold it
0,/\["M9", 19\.600, 7\.800\]/s/\["M9", 19\.600, 7\.800\]/["M9", 30.400, 7.800]/
