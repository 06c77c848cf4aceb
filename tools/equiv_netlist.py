#!/usr/bin/env python3
# Netlist copy for equivalence
#
# Usage: equiv_netlist.py NETLIST COPY PORT...
# Writes a copy of a netlist from the router whose named output ports become plain wires of the
# top module, so that eqcheck compares it with a reference written with --remove-port.

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # Find the top module's header and declarations
    header_end = text.index(');') + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        listed = re.compile(r'(\(|,)\s*' + re.escape(port) + r'\s*(?=,|\))')
        header, count = listed.subn(lambda match: match.group(1), header, count=1)
        if count != 1:
            sys.exit(f'port {port} is not in the port list of {source}')
        header = re.sub(r'\(\s*,', '(', header)
        header = re.sub(r',\s*,', ',', header)
        header = re.sub(r',\s*\)', ')', header)
        declared = re.compile(r'^(\s*)output(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;', re.M)
        body, count = declared.subn(lambda match: match.group(1) + 'wire' + (match.group(2) or '') + ' ' + port + ';', body, count=1)
        if count != 1:
            sys.exit(f'output {port} is not declared in {source}')

    with open(target, 'w') as handle:
        handle.write(header + body)
    print(f'Wrote {target} without {" ".join(ports)}')


main()
