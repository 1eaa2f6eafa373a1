#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
VARIABLE = re.compile(r"^\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end\s*$")


def read_pins(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    module = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    pins = {}
    instances = 0
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError("statement not understood: " + statement[:120])
        instance = match.group(2).lstrip("\\")
        instances += 1
        for pin, net in CONNECTION.findall(match.group(3)):
            pins.setdefault(net, []).append(instance + "/" + pin)
    return pins, instances


# OpenSTA's VCD reader annotates pins and does not find the nets of a flat netlist, so
# every pin on a dumped net is declared with the identifier code of its net.
def main():
    netlist_path, vcd_in, vcd_out = sys.argv[1:4]
    pins, instances = read_pins(netlist_path)
    nets = 0
    added = 0
    with open(vcd_in) as source, open(vcd_out, "w") as target:
        for line in source:
            target.write(line)
            if line.startswith("$enddefinitions"):
                break
            match = VARIABLE.match(line)
            if match and match.group(2) in pins:
                nets += 1
                for pin in pins[match.group(2)]:
                    target.write("$var wire 1 %s %s $end\n" % (match.group(1), pin))
                    added += 1
        else:
            raise ValueError(vcd_in + " has no $enddefinitions")
        while True:
            block = source.read(1 << 24)
            if not block:
                break
            target.write(block)
    print("%d instances, %d dumped nets, %d pins declared" % (instances, nets, added))
    if nets == 0 or added == 0:
        raise SystemExit("no net of the netlist found in " + vcd_in)


if __name__ == "__main__":
    main()
