# Where each level of a release lies. Release 1.1 is an ECO of release 1.0:
# its tile and top have layouts, views and sign-off runs of their own, and
# its writer is release 1.0's. Release 1.2 is an implant-only ECO of release
# 1.1 at every level (flow variant lp), with release 1.1's function and RTL.
RELEASES := 1.0 1.1 1.2
RELEASE_TITLE_1.0 := release 1.0
RELEASE_TITLE_1.1 := release 1.1, ECO of 1.0: symmetric cost clamp
RELEASE_TITLE_1.2 := release 1.2, leakage recovery on 1.1: LVT and RVT cells to RVT or HVT, every metal layer frozen
RELEASE_ECO_LEVELS := cvb_tile cvb

release_known = $(if $(filter $(RELEASES),$(1)),,$(error no release '$(1)', only $(RELEASES)))
release_variant = $(if $(filter 1.2,$(1)),lp,$(if $(and $(filter 1.1,$(1)),$(filter $(RELEASE_ECO_LEVELS),$(2))),eco,base))
release_results = build/flow/$(2)/results/asap7/$(2)/$(call release_variant,$(1),$(2))
release_signoff = build/signoff/$(2)$(if $(filter base,$(call release_variant,$(1),$(2))),,_$(call release_variant,$(1),$(2)))
release_suffix = $(if $(filter 1.1,$(1)),-eco,$(if $(filter 1.2,$(1)),-lp))
release_views = build/flow/abstract$(call release_suffix,$(1))
release_checks = build/checks$(call release_suffix,$(1))

# the RTL of a release, and a level's design file that lists it
release_source = $(if $(filter 1.1 1.2,$(1)),build/eco/source,.)
release_design = $(if $(filter 1.1 1.2,$(1)),build/eco/designs,designs)/$(2).json
