# the layout flow runs on laypnr, which takes openroad's command line
OPENROAD_EXE ?= $(shell command -v laypnr)

# laypnr's tree builder spends skew on setup unless bounded, which would take
# port registers out of sign-off's window around the mean arrival
export CTS_ARGS = -max_skew 25
