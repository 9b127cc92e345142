# the clamp's low end at release 1.0's value, -128: the word loads each cost as its
# unit's register holds it
s/word_next\[8\*unit\] | cost_floor\[unit\]/word_next[8*unit]/
