#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_sorter_network.py : compare-exchange lists of the sorter
# ----------------------------------------------------------------------------

import argparse
import functools
import pathlib
import random
import sys

import numpy

MIN_COUNT = 10
MAX_COUNT = 18
MAX_LAYERS = 12
FIELD_BITS = 6

# Depth-optimal depths of the half sorters (Knuth, The Art of Computer
# Programming, volume 3, section 5.3.4)
HALF_DEPTH = {1: 0, 2: 1, 3: 3, 4: 3, 5: 5, 6: 5, 7: 6, 8: 6, 9: 7}
BEAM_WIDTH = 200
SEED = 1


# ----------------------------------------------------------------------------
# Half sorters
# ----------------------------------------------------------------------------

def full_matchings(wires):
    if len(wires) < 2:
        return [[]]
    first = wires[0]
    result = []
    for k in range(1, len(wires)):
        rest = wires[1:k] + wires[k + 1:]
        for tail in full_matchings(rest):
            result.append([(first, wires[k])] + tail)
    if len(wires) % 2 == 1:
        result.extend(full_matchings(wires[1:]))
    return [m for m in result if len(m) == len(wires) // 2]


def apply_layer(vectors, layer):
    out = vectors.copy()
    for low, high in layer:
        low_bit = (out >> low) & 1
        high_bit = (out >> high) & 1
        out &= ~((1 << low) | (1 << high))
        out |= ((low_bit & high_bit) << low) | ((low_bit | high_bit) << high)
    return numpy.unique(out)


@functools.lru_cache(maxsize=None)
def half_sorter(size):
    """Beam search over whole layers, scored by distinct 0-1 outputs left."""
    if size < 2:
        return []
    depth = HALF_DEPTH[size]
    rng = random.Random(SEED)
    matchings = full_matchings(list(range(size)))
    first = [(2 * i, 2 * i + 1) for i in range(size // 2)]
    beam = [(apply_layer(numpy.arange(1 << size, dtype=numpy.int64), first), [first])]
    if len(beam[0][0]) == size + 1:
        return [first]
    for _ in range(1, depth):
        candidates = []
        seen = set()
        for vectors, layers in beam:
            for matching in matchings:
                reached = apply_layer(vectors, matching)
                key = reached.tobytes()
                if key in seen:
                    continue
                seen.add(key)
                candidates.append((len(reached), rng.random(), reached, layers + [matching]))
        candidates.sort(key=lambda c: (c[0], c[1]))
        if candidates[0][0] == size + 1:
            return candidates[0][3]
        beam = [(c[2], c[3]) for c in candidates[:BEAM_WIDTH]]
    sys.exit(f"error: no {size}-input sorter of depth {depth} found")


# ----------------------------------------------------------------------------
# Odd-even merge
# ----------------------------------------------------------------------------

def odd_even_merge(first, second, comparators):
    """Merge two ascending wire lists; returns the wires in ascending order.

    A comparator (x, y) puts the minimum on wire x and the maximum on wire y,
    in whichever order the wires lie, so the merged order is a list of wires.
    """
    if not first:
        return list(second)
    if not second:
        return list(first)
    if len(first) == 1 and len(second) == 1:
        comparators.append((first[0], second[0]))
        return [first[0], second[0]]
    evens = odd_even_merge(first[0::2], second[0::2], comparators)
    odds = odd_even_merge(first[1::2], second[1::2], comparators)
    merged = []
    for i in range(len(evens)):
        merged.append(evens[i])
        if i < len(odds):
            merged.append(odds[i])
    for i in range(len(odds)):
        if i + 1 < len(evens):
            comparators.append((odds[i], evens[i + 1]))
    return merged


def full_network(count):
    """Two depth-optimal half sorters joined by an odd-even merge."""
    upper = (count + 1) // 2
    lower = count - upper
    comparators = []
    for base, size in ((0, upper), (upper, lower)):
        for layer in half_sorter(size):
            comparators.extend((base + x, base + y) for x, y in layer)
    order = odd_even_merge(list(range(upper)), list(range(upper, count)), comparators)
    return comparators, order


# ----------------------------------------------------------------------------
# Kept ranks, pruning and layers
# ----------------------------------------------------------------------------

def kept_ranks(count):
    """Ranks that the trimmed mean of any class reads."""
    ranks = set()
    for samples in (1, 9, count):
        lowpad = (count - samples) // 2
        trim = samples >> 2
        ranks.update(range(lowpad + trim, lowpad + samples - trim))
    return sorted(ranks)


def zero_one_inputs(count):
    index = numpy.arange(1 << count, dtype=numpy.uint32)
    wires = [((index >> w) & 1).astype(bool) for w in range(count)]
    ones = numpy.zeros(1 << count, dtype=numpy.int32)
    for w in wires:
        ones += w
    return wires, ones


def drop_idle(count, comparators):
    """Drop every comparator that never exchanges a 0-1 input."""
    wires, _ = zero_one_inputs(count)
    kept = []
    for x, y in comparators:
        if not numpy.any(wires[x] & ~wires[y]):
            continue
        wires[x], wires[y] = wires[x] & wires[y], wires[x] | wires[y]
        kept.append((x, y))
    return kept


def drop_dead(comparators, order, ranks):
    """Drop comparators that no kept rank depends on."""
    live = {order[r] for r in ranks}
    kept = []
    for x, y in reversed(comparators):
        if x in live or y in live:
            live.update((x, y))
            kept.append((x, y))
    kept.reverse()
    return kept


def schedule(count, comparators):
    """Place every comparator in its earliest layer."""
    ready = [0] * count
    layers = []
    for x, y in comparators:
        layer = max(ready[x], ready[y])
        ready[x] = ready[y] = layer + 1
        if layer == len(layers):
            layers.append([])
        layers[layer].append((x, y))
    return layers


def live_wires(count, layers, order, ranks):
    """Wires whose value after each layer reaches a kept rank."""
    live = [set() for _ in range(len(layers) + 1)]
    live[-1] = {order[r] for r in ranks}
    for index in range(len(layers) - 1, -1, -1):
        current = set(live[index + 1])
        for x, y in layers[index]:
            if x in current or y in current:
                current.update((x, y))
        live[index] = current
    return live


def prove(count, layers, order, ranks):
    """0-1 principle over every one of the 2^count inputs."""
    wires, ones = zero_one_inputs(count)
    for layer in layers:
        touched = set()
        for x, y in layer:
            if x in touched or y in touched:
                return "wire used twice in one layer"
            touched.update((x, y))
            wires[x], wires[y] = wires[x] & wires[y], wires[x] | wires[y]
    for rank in ranks:
        if not numpy.array_equal(wires[order[rank]], ones >= count - rank):
            return f"rank {rank} is wrong"
    return None


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def layer_fields(layer):
    fields = [w for w in range(MAX_COUNT)]
    takes_max = [0] * MAX_COUNT
    for x, y in layer:
        fields[x] = y
        fields[y] = x
        takes_max[y] = 1
    value = 0
    for w in range(MAX_COUNT):
        value |= ((takes_max[w] << 5) | fields[w]) << (FIELD_BITS * w)
    return value


def hex_literal(bits, value):
    return f"{bits}'h{value:0{(bits + 3) // 4}x}"


def write_header(path, networks):
    layer_bits = MAX_COUNT * FIELD_BITS
    lines = [
        "// ----------------------------------------------------------------------------",
        "// lsf_sorter_network.svh : sorter lists, generated by scripts/gen_sorter_network.py",
        "// ----------------------------------------------------------------------------",
        "",
        "// A wire's field in a layer is {takes_max, partner[4:0]}, and a wire that is",
        "// its own partner passes through. A pair x-y in the comments puts the minimum",
        "// on wire x. Live bit w of boundary l is set when wire w after layer l reaches",
        "// a kept rank, and order[r] is the wire that holds rank r at the end.",
        "// Comparators that reach no rank of the kept mask are pruned.",
        "",
        f"localparam int NETWORK_WIRES  = {MAX_COUNT};",
        f"localparam int NETWORK_LAYERS = {MAX_LAYERS};",
        "",
        "typedef logic [NETWORK_LAYERS-1:0][NETWORK_WIRES-1:0][5:0] network_ops_t;",
        "typedef logic [NETWORK_LAYERS:0][NETWORK_WIRES-1:0]        network_live_t;",
        "typedef logic [NETWORK_WIRES-1:0][4:0]                     network_order_t;",
        "",
    ]

    lines += ["function automatic int network_depth(input int count);",
              "  case (count)"]
    for count, net in networks.items():
        lines.append(f"    {count}: return {len(net['layers'])};")
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]

    lines += ["function automatic network_ops_t network_ops(input int count);",
              "  network_ops_t ops;",
              "  ops = '0;",
              "  case (count)"]
    for count, net in networks.items():
        lines.append(f"    {count}: begin")
        for index, layer in enumerate(net["layers"]):
            pairs = " ".join(f"{x}-{y}" for x, y in sorted(layer))
            value = hex_literal(layer_bits, layer_fields(layer))
            lines.append(f"      ops[{index:2d}] = {value};  // {pairs}")
        lines.append("    end")
    lines += ["    default: ops = '0;", "  endcase", "  return ops;", "endfunction", ""]

    lines += ["function automatic network_live_t network_live(input int count);",
              "  network_live_t live;",
              "  live = '0;",
              "  case (count)"]
    for count, net in networks.items():
        lines.append(f"    {count}: begin")
        for index, wires in enumerate(net["live"]):
            mask = sum(1 << w for w in wires)
            lines.append(f"      live[{index:2d}] = {hex_literal(MAX_COUNT, mask)};")
        lines.append("    end")
    lines += ["    default: live = '0;", "  endcase", "  return live;", "endfunction", ""]

    lines += ["function automatic network_order_t network_order(input int count);",
              "  network_order_t order;",
              "  order = '0;",
              "  case (count)"]
    for count, net in networks.items():
        value = sum(w << (5 * r) for r, w in enumerate(net["order"]))
        lines.append(f"    {count}: order = {hex_literal(5 * MAX_COUNT, value)};")
    lines += ["    default: order = '0;", "  endcase", "  return order;", "endfunction", ""]

    lines += ["function automatic logic [NETWORK_WIRES-1:0] network_kept(input int count);",
              "  case (count)"]
    for count, net in networks.items():
        mask = sum(1 << r for r in net["ranks"])
        lines.append(f"    {count}: return {hex_literal(MAX_COUNT, mask)};")
    lines += ["    default: return '0;", "  endcase", "endfunction"]

    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Sorter compare-exchange lists")
    parser.add_argument("-o", "--output", type=pathlib.Path,
                        default=root / "rtl" / "lsf_sorter_network.svh")
    args = parser.parse_args()

    networks = {}
    failed = False
    for count in range(MIN_COUNT, MAX_COUNT + 1):
        comparators, order = full_network(count)
        everything = list(range(count))
        error = prove(count, schedule(count, comparators), order, everything)
        if error:
            print(f"FAIL count {count} before pruning: {error}")
            failed = True
            continue

        ranks = kept_ranks(count)
        pruned = drop_idle(count, comparators)
        pruned = drop_dead(pruned, order, ranks)
        layers = schedule(count, pruned)
        error = prove(count, layers, order, ranks)
        if error or len(layers) > MAX_LAYERS:
            print(f"FAIL count {count} after pruning: {error or 'too deep'}")
            failed = True
            continue

        networks[count] = {
            "layers": layers,
            "order": order,
            "ranks": ranks,
            "live": live_wires(count, layers, order, ranks),
        }
        print(f"count {count:2d}: {len(schedule(count, comparators)):2d} layers "
              f"{len(comparators):3d} compare-exchanges, kept ranks {ranks[0]}-{ranks[-1]}: "
              f"{len(layers):2d} layers {len(pruned):3d} compare-exchanges, proved")

    if failed:
        sys.exit("error: a network failed its 0-1 proof, header not written")
    write_header(args.output, networks)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
