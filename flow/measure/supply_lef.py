import re
import sys

# A copy of a hardened block's abstract for the grid analysis alone: the
# supply pins keep only their shapes on the layer that the top's grid feeds,
# and the macro takes a new name so that its instances can be swapped to it.
lef_path, macro, layer, nets, new_name, out_path = sys.argv[1:7]
nets = set(nets.split(','))

with open(lef_path) as stream:
    lines = stream.read().splitlines()

start = next((index for index, line in enumerate(lines) if line.strip() == f'MACRO {macro}'), None)
if start is None:
    sys.exit(f'supply_lef: no MACRO {macro} in {lef_path}')
end = next((index for index in range(start, len(lines)) if lines[index].strip() == f'END {macro}'), None)
if end is None:
    sys.exit(f'supply_lef: MACRO {macro} has no END in {lef_path}')

body = []
pin = None
current_layer = None
kept = {net: 0 for net in nets}
dropped = 0
for line in lines[start:end + 1]:
    text = line.strip()
    if text.startswith('PIN '):
        pin = text.split()[1]
    elif pin is not None and text == f'END {pin}':
        pin = None
    if pin in nets:
        match = re.match(r'LAYER (\S+) ;', text)
        if match:
            current_layer = match.group(1)
            if current_layer != layer:
                continue
        elif text.startswith(('RECT', 'POLYGON')) and current_layer != layer:
            dropped += 1
            continue
        elif text.startswith(('RECT', 'POLYGON')):
            kept[pin] += 1
    body.append(line)

missing = [net for net, count in kept.items() if count == 0]
if missing:
    sys.exit(f'supply_lef: no {layer} shape left on {" ".join(sorted(missing))}')

body[0] = f'MACRO {new_name}'
body[-1] = f'END {new_name}'
header = [line for line in lines[:start] if line.startswith(('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'))]
with open(out_path, 'w') as stream:
    stream.write('\n'.join(header + body + ['END LIBRARY']) + '\n')
print(f'supply_lef: {macro} as {new_name}, supply shapes kept on {layer}: '
      + ', '.join(f'{net} {count}' for net, count in sorted(kept.items())) + f', {dropped} left out')
