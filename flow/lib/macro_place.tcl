# Macro placement step

# The floorplan script places and fixes every macro by query, so the
# automatic macro placer that this step runs next has nothing to place. It
# stops on fixed macros with a wrong fit estimate (MPL-0065), so we skip it.
proc rtl_macro_placer {args} {
  utl::info FLW 960 "Macros were placed by the floorplan script."
}
