# Global-route parasitics. The nets held to the upper layers carry a fixed wire, which the
# global router passes by, so their extracted parasitics from the prewire stage are read
# over its estimate.
proc estimate_global_parasitics {} {
  estimate_parasitics -global_routing
  read_spef -increment $::env(BUILD)/9_prewire.spef
}
