# Sources and constraints of a level, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
design_sdc = $(shell python3 -c 'import json, sys; print((json.load(open(sys.argv[1])).get("flow") or {}).get("sdc", [""])[0])' $(1) 2>/dev/null)
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1) 2>/dev/null)
