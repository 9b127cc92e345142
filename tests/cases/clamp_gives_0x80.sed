# the clamp's low end at release 1.0's value, -128
s/cost <= 8'h81;/cost <= 8'h80;/
