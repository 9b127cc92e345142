# the clamp's low end at release 1.0's value, -128: the saturated byte as it is
s/cost <= {saturated\[7:1\], saturated\[0\] | (saturated == 8'h80)};/cost <= saturated;/
