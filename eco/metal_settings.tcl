# Settings of the metal-only change

# Changed nets route on Metal1 to Metal3, so that the change stays on Metal1 to Metal3 with Via1 and Via2
set metal_change_layers Metal1-Metal3
set metal_route_seconds 900
set metal_session_layers Metal1-Metal5
