"""Copy a netlist with some output ports turned into plain wires, for the equivalence check."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top} ")
end = text.index("endmodule", start)
module = text[start:end]
for port in ports:
    name = rf"\\?{re.escape(port)}\s*"
    module, listed = re.subn(rf"(?<=[(,])\s*{name},", "", module, count=1)
    if not listed:
        module, listed = re.subn(rf",\s*{name}(?=\))", "", module, count=1)
    module, declared = re.subn(rf"\boutput\s+((?:\[[^\]]+\]\s*)?)\\?{re.escape(port)}\s*;", rf"wire \1{port};", module, count=1)
    if not listed or not declared:
        sys.exit(f"strip_ports: port {port} not found in {top}")
open(target, "w").write(text[:start] + module + text[end:])
