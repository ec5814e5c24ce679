# Spares left out of the eco1 mapping: name, reason
spare_29_oai21_0	output Y has no access point under the held Metal2 wiring of its neighbours (router message DRT-0073)
