# Layout tool commands of the metal-only ECO

# Route the changed nets on the design as routed, curing antennas with metal alone
proc route_metal_only {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}
