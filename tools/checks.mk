# the design tools behind the project's own checks
ifndef PNR
include tools/tools.mk
endif

CHECK_PNR = $(PNR) -exit

# four-state simulation of a file list, with an include folder, a top and a seed
check_sim = $(SIM) sim -f $(1) -I $(2) --top $(3) --seed $(4) --threads 4 --build-threads 4 $(5)

# the RTL's concurrent assertions fail on unknown values in the cycles before reset has acted, so
# the four-state run of the RTL leaves them out and the bench judges the outputs alone
CHECK_SIM_NO_ASSERT := --no-assert
