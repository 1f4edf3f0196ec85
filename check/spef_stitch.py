#!/usr/bin/env python3
import argparse
import os
import sys
import time

CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
TIME_UNITS = {"NS": 1e-9, "PS": 1e-12}
INDUCTANCE_UNITS = {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
UNSUPPORTED = ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*INDUC", "*N", "*PHYSICAL_PORTS")


class StitchError(Exception):
    pass


def unescape(name):
    plain = []
    escaped = False
    for char in name:
        if escaped or char != "\\":
            plain.append(char)
            escaped = False
        else:
            escaped = True
    return "".join(plain)


def split_node(token, delimiter):
    position = len(token)
    while True:
        position = token.rfind(delimiter, 0, position)
        if position < 0:
            return token, None
        backslashes = position - len(token[:position].rstrip("\\"))
        if backslashes % 2 == 0:
            return token[:position], token[position + 1:]


def format_value(values):
    return ":".join("%.6g" % value for value in values)


class Value:
    def __init__(self, text, where):
        self.text = text
        try:
            self.numbers = tuple(float(part) for part in text.split(":"))
        except ValueError:
            raise StitchError(f"{where}: '{text}' is not a value") from None
        if len(self.numbers) not in (1, 3):
            raise StitchError(f"{where}: '{text}' is neither a value nor a triplet")

    def scaled(self, factor):
        return self.text if factor == 1.0 else format_value(number * factor for number in self.numbers)


def add_values(first, second):
    if len(first) != len(second):
        first = first * 3 if len(first) == 1 else first
        second = second * 3 if len(second) == 1 else second
    return tuple(a + b for a, b in zip(first, second))


class Net:
    def __init__(self, name, total, where):
        self.name = name
        self.total = total
        self.where = where
        self.ports = []
        self.pins = []
        self.caps = []
        self.resistors = []
        self.port_names = set()
        self.pin_names = set()

    def local_kind(self, node):
        prefix, suffix = node
        if suffix is None:
            return "port" if prefix in self.port_names else None
        if prefix == self.name and suffix.isdigit():
            return "internal"
        if node in self.pin_names:
            return "pin"
        return None

    def internal_ids(self):
        ids = []
        seen = set()
        for entry in self.caps + self.resistors:
            for node in entry[:2]:
                if node is not None and self.local_kind(node) == "internal" and node[1] not in seen:
                    seen.add(node[1])
                    ids.append(node[1])
        return ids


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.name_map = {}
        self.port_directions = {}
        self.net_names = set()
        self.nets = []

    def where(self, number):
        return f"{self.path}:{number}"

    def resolve(self, name, number):
        if not name.startswith("*"):
            return name
        if name[1:].isdigit() and int(name[1:]) in self.name_map:
            return self.name_map[int(name[1:])]
        raise StitchError(f"{self.where(number)}: no name map entry for {name}")

    def node(self, token, number):
        prefix, suffix = split_node(token, self.header["*DELIMITER"])
        return self.resolve(prefix, number), suffix

    def unit(self, keyword, table):
        fields = self.header.get(keyword, "").split()
        if len(fields) != 2 or fields[1].upper() not in table:
            raise StitchError(f"{self.path}: {keyword} '{self.header.get(keyword, '')}' is not understood")
        try:
            return float(fields[0]) * table[fields[1].upper()]
        except ValueError:
            raise StitchError(f"{self.path}: {keyword} '{self.header[keyword]}' is not understood") from None

    def read(self, keep):
        section = "header"
        net = None
        skipping = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                keyword = fields[0]
                where = self.where(number)

                if keyword in UNSUPPORTED or keyword.startswith("/*"):
                    raise StitchError(f"{where}: {keyword} is not supported")

                if keyword == "*D_NET":
                    if net is not None or skipping:
                        raise StitchError(f"{where}: *D_NET before the *END of the previous net")
                    if len(fields) != 3:
                        raise StitchError(f"{where}: *D_NET needs a name and a total capacitance")
                    self.check_header()
                    name = self.resolve(fields[1], number)
                    self.net_names.add(name)
                    net = Net(name, Value(fields[2], where), where)
                    section = "net"
                    continue

                if keyword == "*END":
                    if net is None and not skipping:
                        raise StitchError(f"{where}: *END outside a net")
                    if net is not None and keep(net):
                        self.nets.append(net)
                    net = None
                    skipping = False
                    section = "nets"
                    continue

                if skipping:
                    continue

                # header and name map
                if section == "header" and keyword not in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    if not keyword.startswith("*"):
                        raise StitchError(f"{where}: unexpected line in the header")
                    self.header[keyword] = line.strip()[len(keyword):].strip()
                    continue
                if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    self.check_header()
                    section = keyword
                    continue
                if section == "*NAME_MAP":
                    if len(fields) != 2 or not keyword[1:].isdigit():
                        raise StitchError(f"{where}: bad name map entry")
                    self.name_map[int(keyword[1:])] = fields[1]
                    continue
                if section == "*PORTS":
                    if len(fields) < 2:
                        raise StitchError(f"{where}: port without a direction")
                    self.port_directions[self.resolve(keyword, number)] = " ".join(fields[1:])
                    continue
                if section in ("*POWER_NETS", "*GROUND_NETS"):
                    continue

                # net body
                if net is None:
                    raise StitchError(f"{where}: unexpected line outside a net")
                if keyword in ("*CONN", "*CAP", "*RES"):
                    if section == "*CONN" and keyword != "*CONN" and not keep(net):
                        skipping = True
                        net = None
                    section = keyword
                    continue
                if section == "*CONN":
                    if keyword not in ("*P", "*I") or len(fields) < 3:
                        raise StitchError(f"{where}: bad *CONN entry")
                    if keyword == "*P":
                        port = self.resolve(fields[1], number)
                        net.ports.append((port, fields[2], fields[3:]))
                        net.port_names.add(port)
                    else:
                        pin = self.node(fields[1], number)
                        if pin[1] is None:
                            raise StitchError(f"{where}: instance pin {fields[1]} has no delimiter")
                        net.pins.append((pin, fields[2], fields[3:]))
                        net.pin_names.add(pin)
                    continue
                if section == "*CAP":
                    if len(fields) == 3:
                        net.caps.append((self.node(fields[1], number), None, Value(fields[2], where)))
                    elif len(fields) == 4:
                        net.caps.append((self.node(fields[1], number), self.node(fields[2], number),
                                         Value(fields[3], where)))
                    else:
                        raise StitchError(f"{where}: bad *CAP entry")
                    continue
                if section == "*RES":
                    if len(fields) != 4:
                        raise StitchError(f"{where}: bad *RES entry")
                    net.resistors.append((self.node(fields[1], number), self.node(fields[2], number),
                                          Value(fields[3], where)))
                    continue
                raise StitchError(f"{where}: unexpected line in net {net.name}")

        if net is not None or skipping:
            raise StitchError(f"{self.path}: file ends inside a net")
        if not self.net_names:
            raise StitchError(f"{self.path}: no nets found")

    def check_header(self):
        for keyword in ("*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                        "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.header:
                raise StitchError(f"{self.path}: header has no {keyword}")


def conn_extras(extras, cap_factor, time_factor, partition, where):
    result = []
    position = 0
    while position < len(extras):
        keyword = extras[position]
        if keyword == "*D":
            result += extras[position:position + 2]
            position += 2
        elif keyword == "*C":
            # partition coordinates are local to the partition, so they are left out
            if not partition:
                result += extras[position:position + 3]
            position += 3
        elif keyword == "*L":
            result += [keyword, Value(extras[position + 1], where).scaled(cap_factor)]
            position += 2
        elif keyword == "*S":
            slews = extras[position + 1:position + 3]
            result += [keyword] + [Value(text, where).scaled(time_factor) for text in slews]
            position += 3
        else:
            raise StitchError(f"{where}: *CONN field {keyword} is not supported")
    return result


def group_names(names):
    buses = {}
    for name in names:
        base, bracket, index = name.partition("[")
        if bracket and index.endswith("]") and index[:-1].isdigit():
            buses.setdefault(base, []).append(int(index[:-1]))
        else:
            buses.setdefault(name, [])
    groups = []
    for base, indices in sorted(buses.items()):
        if not indices:
            groups.append(base)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        groups += [f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]" for first, last in runs]
    return groups


def stitch(arguments):
    started = time.time()
    instances = arguments.instance
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # read both files
    partition = Spef(arguments.partition)
    partition.read(lambda net: bool(net.ports))
    top = Spef(arguments.top)
    top.read(lambda net: any(unescape(pin[0]) in instances for pin, _, _ in net.pins))
    print(f"read {partition.path}: {len(partition.net_names)} nets, {len(partition.nets)} on ports")
    print(f"read {top.path}: {len(top.net_names)} nets, {len(top.nets)} on partition pins")

    # headers and units
    for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.header[keyword] != partition.header[keyword]:
            raise StitchError(f"{keyword} differs: '{top.header[keyword]}' in {top.path}, "
                              f"'{partition.header[keyword]}' in {partition.path}")
    top_flow = top.header.get("*DESIGN_FLOW", "")
    partition_flow = partition.header.get("*DESIGN_FLOW", "")
    if ("PIN_CAP NONE" in top_flow) != ("PIN_CAP NONE" in partition_flow):
        raise StitchError(f"pin capacitance is included in one file only ({top_flow} against {partition_flow})")
    cap_factor = partition.unit("*C_UNIT", CAP_UNITS) / top.unit("*C_UNIT", CAP_UNITS)
    res_factor = partition.unit("*R_UNIT", RES_UNITS) / top.unit("*R_UNIT", RES_UNITS)
    time_factor = partition.unit("*T_UNIT", TIME_UNITS) / top.unit("*T_UNIT", TIME_UNITS)
    for spef in (top, partition):
        if "*L_UNIT" in spef.header:
            spef.unit("*L_UNIT", INDUCTANCE_UNITS)
    for keyword, factor in (("*C_UNIT", cap_factor), ("*R_UNIT", res_factor), ("*T_UNIT", time_factor)):
        if factor != 1.0:
            print(f"partition {keyword} {partition.header[keyword]} converted to {top.header[keyword]}")
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    design = partition.header["*DESIGN"].strip('"')

    # partition port nets
    port_nets = {}
    for net in partition.nets:
        if len(net.ports) > 1:
            names = ", ".join(port for port, _, _ in net.ports)
            raise StitchError(f"{net.where}: partition net {net.name} joins ports {names}, "
                              "so two top nets would become one")
        port_nets[unescape(net.ports[0][0])] = net

    # join nodes and node numbers
    join_node = {}
    partition_node = {}
    stitched = set()
    plan = []
    unbacked = []
    for net in top.nets:
        next_id = 1 + max((int(node_id) for node_id in net.internal_ids()), default=0)
        joined = []
        for pin, _, extras in net.pins:
            instance = unescape(pin[0])
            if instance not in instances:
                continue
            if "*D" in extras and extras[extras.index("*D") + 1] != design:
                raise StitchError(f"{net.where}: {pin[0]} is a {extras[extras.index('*D') + 1]}, not a {design}")
            port = unescape(pin[1])
            if (instance, port) in join_node:
                raise StitchError(f"{net.where}: {instance}:{port} is on two top nets")
            port_net = port_nets.get(port)
            if port_net is None:
                unbacked.append(f"{net.name} reaches {instance}:{port}, which has no net in {partition.path}")
                continue
            join_node[(instance, port)] = f"{net.name}{delimiter}{next_id}"
            next_id += 1
            for node_id in port_net.internal_ids():
                partition_node[(instance, port_net.name, node_id)] = f"{net.name}{delimiter}{next_id}"
                next_id += 1
            stitched.add((instance, port_net.name))
            joined.append((pin, instance, port_net))
        if joined:
            plan.append((net, joined))

    unconnected = []
    for instance in instances:
        ports = [port for port in port_nets if (instance, port) not in join_node]
        if len(ports) == len(port_nets):
            raise StitchError(f"no top net in {top.path} reaches a pin of {instance}")
        if ports:
            unconnected.append(f"{instance}: {len(ports)} ports without a top net: {' '.join(group_names(ports))}")

    # stitched nets
    folded = 0
    joined_count = 0
    top_ports = set()
    bodies = []
    for net, joined in plan:
        joined_pins = {pin for pin, _, _ in joined}

        def top_local(node):
            kind = net.local_kind(node)
            if kind == "port":
                return node[0]
            if node in joined_pins:
                return join_node[(unescape(node[0]), unescape(node[1]))]
            return f"{node[0]}{delimiter}{node[1]}"

        def top_partner(node):
            if node[1] is None:
                return node[0]
            return join_node.get((unescape(node[0]), unescape(node[1])), f"{node[0]}{delimiter}{node[1]}")

        conn = []
        ground = {}
        couplings = []
        resistors = []
        total = net.total.numbers
        for port, direction, extras in net.ports:
            top_ports.add(port)
            conn.append(" ".join(["*P", port, direction] + conn_extras(extras, 1.0, 1.0, False, net.where)))
        for pin, direction, extras in net.pins:
            if pin not in joined_pins:
                conn.append(" ".join(["*I", f"{pin[0]}{delimiter}{pin[1]}", direction]
                                     + conn_extras(extras, 1.0, 1.0, False, net.where)))
        add_caps(net, top_local, top_partner, ground, couplings, 1.0, None)
        for node1, node2, value in net.resistors:
            if net.local_kind(node1) is None or net.local_kind(node2) is None:
                raise StitchError(f"{net.where}: resistor to a node outside {net.name}")
            resistors.append((top_local(node1), top_local(node2), value.text))

        for pin, instance, port_net in joined:
            joined_count += 1
            prefix = f"{pin[0]}{divider}"
            total = add_values(total, tuple(number * cap_factor for number in port_net.total.numbers))

            def part_local(node, instance=instance, port_net=port_net, prefix=prefix):
                kind = port_net.local_kind(node)
                if kind == "port":
                    return join_node[(instance, unescape(node[0]))]
                if kind == "internal":
                    return partition_node[(instance, port_net.name, node[1])]
                return f"{prefix}{node[0]}{delimiter}{node[1]}"

            def part_partner(node, instance=instance, port_net=port_net, pin=pin, prefix=prefix):
                if node[1] is None:
                    return join_node.get((instance, unescape(node[0])), f"{pin[0]}{delimiter}{node[0]}")
                if node[0] in partition.net_names and node[1].isdigit() and (instance, node[0]) in stitched:
                    if (instance, node[0], node[1]) not in partition_node:
                        raise StitchError(f"{port_net.where}: coupling to {node[0]}{delimiter}{node[1]}, "
                                          f"which is not a node of {node[0]}")
                    return partition_node[(instance, node[0], node[1])]
                return f"{prefix}{node[0]}{delimiter}{node[1]}"

            for cell_pin, direction, extras in port_net.pins:
                conn.append(" ".join(["*I", f"{prefix}{cell_pin[0]}{delimiter}{cell_pin[1]}", direction]
                                     + conn_extras(extras, cap_factor, time_factor, True, port_net.where)))
            folded += add_caps(port_net, part_local, part_partner, ground, couplings, cap_factor, "pin")
            for node1, node2, value in port_net.resistors:
                if port_net.local_kind(node1) is None or port_net.local_kind(node2) is None:
                    raise StitchError(f"{port_net.where}: resistor to a node outside {port_net.name}")
                resistors.append((part_local(node1), part_local(node2), value.scaled(res_factor)))

        lines = [f"*D_NET {net.name} {format_value(total)}", "*CONN"] + conn + ["*CAP"]
        index = 0
        for node, (numbers, text) in ground.items():
            index += 1
            lines.append(f"{index} {node} {text or format_value(numbers)}")
        for node1, node2, text in couplings:
            index += 1
            lines.append(f"{index} {node1} {node2} {text}")
        lines.append("*RES")
        for index, (node1, node2, text) in enumerate(resistors, 1):
            lines.append(f"{index} {node1} {node2} {text}")
        lines.append("*END")
        bodies.append("\n".join(lines))

    # summary
    report = [f"{len(plan)} top nets joined to {joined_count} partition port nets",
              f"{len(unbacked)} partition pins on a top net with no partition net behind them"]
    report += [f"  {line}" for line in unbacked]
    report.append(f"{sum(int(line.split()[1]) for line in unconnected)} partition ports without a top net")
    report += [f"  {line}" for line in unconnected]
    report.append(f"{folded} coupling capacitors on partition cell pins folded to ground")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    for line in report:
        print(line if len(line) < 300 else line[:300] + " ...")
    if unbacked:
        raise StitchError(f"{len(unbacked)} partition pins on a top net have no partition net behind them, "
                          f"so the views of the two levels do not match")

    # output
    with open(arguments.out + ".new", "w") as handle:
        handle.write(f"// boundary nets of {top.header['*DESIGN'].strip(chr(34))}, written by check/spef_stitch.py from\n")
        handle.write(f"// {top.path} and {partition.path} at {' '.join(instances)}\n")
        handle.write('*SPEF "ieee 1481-1999"\n')
        handle.write(f"*DESIGN {top.header['*DESIGN']}\n")
        handle.write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n')
        handle.write('*VENDOR "RSQ"\n*PROGRAM "spef_stitch.py"\n*VERSION "1.0"\n')
        for keyword in ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                        "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            if keyword in top.header:
                handle.write(f"{keyword} {top.header[keyword]}\n")
        if top_ports:
            handle.write("\n*PORTS\n")
            for port in sorted(top_ports):
                if port not in top.port_directions:
                    raise StitchError(f"{top.path}: port {port} is on a net but not under *PORTS")
                handle.write(f"{port} {top.port_directions[port]}\n")
        for body in bodies:
            handle.write("\n" + body + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"wrote {arguments.out} in {time.time() - started:.0f} s")


def add_ground(ground, name, value, factor):
    if name in ground:
        ground[name] = (add_values(ground[name][0], tuple(number * factor for number in value.numbers)), None)
    else:
        ground[name] = (tuple(number * factor for number in value.numbers), value.scaled(factor))


def add_caps(net, local, partner, ground, couplings, factor, fold_kind):
    folded = 0
    for node1, node2, value in net.caps:
        kind1 = net.local_kind(node1)
        if node2 is None:
            if kind1 is None:
                raise StitchError(f"{net.where}: ground capacitor on a node outside {net.name}")
            add_ground(ground, local(node1), value, factor)
            continue
        kind2 = net.local_kind(node2)
        if kind1 is None and kind2 is None:
            raise StitchError(f"{net.where}: coupling capacitor with neither node in {net.name}")
        # OpenSTA folds a coupling capacitor to ground only on a node whose own net is the net
        # being read. A partition cell pin belongs to the partition's net, so it is folded here.
        if fold_kind and fold_kind in (kind1, kind2) and None in (kind1, kind2):
            add_ground(ground, local(node1) if kind1 else local(node2), value, factor)
            folded += 1
            continue
        name1 = local(node1) if kind1 else partner(node1)
        name2 = local(node2) if kind2 else partner(node2)
        couplings.append((name1, name2, value.scaled(factor)))
    return folded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        stitch(arguments)
    except StitchError as error:
        print(f"SPEF-STITCH FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"SPEF-STITCH FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
