#!/usr/bin/env python3
# Macro places, keep-outs and clock gate sites

import json
import math
import os
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GCELL = 6.9
BANK_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PRESUM_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
BANK_WEST_EDGE = 650.0
BANK_GAP = 60.0
OUTER_CHANNEL = 45.0
BANKS_PER_ROW = 4
HALO = 10.0
EAST_END_SHARE = 450.0 / 5100.0
DOPPLER_GATES = ["window", "fft_a", "fft_b", "peak", "fifo"]
DOPPLER_WIDTH = 500.0
DOPPLER_UNITS = ["u_window", "u_fft", "u_power", "u_peak", "u_result_fifo"]
WEST_UNITS = ["u_input", "u_sequencer", "u_presum", "u_reset_sync_core", "u_core_control"]
EAST_UNITS = ["u_regs", "u_reset_sync_pclk", "u_reset_sync_fab"]
WRITE_REGISTERS = ["write_valid_q", "write_address_q", "write_data_q"]
READ_REGISTERS = ["read_enable_q", "read_address_q", "macro_read_q", "select_q", "capture_q"]
BANK_BAND = 60.0
PIN_STRIP = 30.0
DIODE_STRIP = 10.0
WRITE_PORT_WIDTH = 320.0
GATE_OFFSET = 20.0


def lef_size(path, name):
    text = open(path).read()
    match = re.search(rf"MACRO {name}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    return float(match.group(1)), float(match.group(2))


def snap(value, origin, pitch):
    return round(origin + round((value - origin) / pitch) * pitch, 3)


def main():
    flow_dir = sys.argv[1]
    plan = json.load(open(os.path.join(flow_dir, "floorplan.json")))
    core_left, core_bottom, core_right, core_top = plan["core"]
    bank_width, bank_height = lef_size(os.path.join(flow_dir, "macros", BANK_MASTER + ".lef"), BANK_MASTER)
    presum_width, presum_height = lef_size(os.path.join(flow_dir, "macros", PRESUM_MASTER + ".lef"), PRESUM_MASTER)

    # Place banks 0 to 3 in the north row mirrored and 4 to 7 in the south row, so both read ports face the centre. Each
    # row stands off the core edge by whole routing cells, so that the write port faces an outer channel of rows with
    # room for its diodes and buffers, and the edges stay where the floorplan put them on the routing grid.
    macros = []
    first_x = snap(BANK_WEST_EDGE, core_left, SITE_WIDTH)
    step = snap(bank_width + BANK_GAP, 0.0, SITE_WIDTH)
    outer = math.ceil(OUTER_CHANNEL / GCELL) * GCELL
    for index in range(2 * BANKS_PER_ROW):
        column = index % BANKS_PER_ROW
        north = index < BANKS_PER_ROW
        x = round(first_x + column * step, 3)
        y = round(core_top - outer - bank_height, 3) if north else round(core_bottom + outer, 3)
        macros.append({"pattern": f"u_bank_{index}.*u_macro", "master": BANK_MASTER, "x": x, "y": y,
                       "orientation": "MX" if north else "R0", "width": bank_width, "height": bank_height})
    bank_east = macros[BANKS_PER_ROW - 1]["x"] + bank_width

    # Lift the presum macro off the south edge by its own outer channel, so that its top edge meets the grid as the
    # banks' do.
    presum_x = snap(first_x - BANK_GAP - presum_width, core_left, SITE_WIDTH)
    lift = (0.8 - (core_bottom + presum_height)) % GCELL
    lift += math.ceil((OUTER_CHANNEL - lift) / GCELL) * GCELL
    presum_y = round(core_bottom + lift, 3)
    macros.append({"pattern": "u_presum.*u_macro", "master": PRESUM_MASTER, "x": presum_x, "y": presum_y,
                   "orientation": "R0", "width": presum_width, "height": presum_height})
    if presum_x < core_left + HALO:
        sys.exit("macros: the presum macro does not fit west of the banks")

    # Cover the channels between neighbouring macros of a row with soft blockages, so the placer leaves their mouths open.
    channels = []
    for row in (macros[:BANKS_PER_ROW], [macros[-1]] + macros[BANKS_PER_ROW:2 * BANKS_PER_ROW]):
        for west, east in zip(row, row[1:]):
            bottom = max(west["y"], east["y"])
            top = min(west["y"] + west["height"], east["y"] + east["height"])
            channels.append([round(west["x"] + west["width"], 3), bottom, east["x"], top])

    # Put each regional gate beside its region. A bank's gate stands in the gap west of its macro, level with its read
    # registers, where the way round the macro to its write registers starts.
    centre_y = (core_bottom + core_top) / 2
    east_start = core_right - EAST_END_SHARE * (core_right - core_left)
    doppler_west = bank_east + BANK_GAP
    gates = {"u_gate_trunk": [core_left + GATE_OFFSET, centre_y],
             "u_gate_presum": [presum_x + presum_width / 2, presum_y + presum_height + GATE_OFFSET]}
    for index, bank in enumerate(macros[:2 * BANKS_PER_ROW]):
        north = bank["orientation"] == "MX"
        y = bank["y"] - HALO - BANK_BAND / 2 if north else bank["y"] + bank["height"] + HALO + BANK_BAND / 2
        gates[f"u_gate_bank_{index}"] = [bank["x"] - BANK_GAP / 2, y]
    doppler_east = doppler_west + DOPPLER_WIDTH
    slot = (core_top - core_bottom) / len(DOPPLER_GATES)
    for index, region in enumerate(DOPPLER_GATES):
        gates[f"u_gate_{region}"] = [doppler_west + DOPPLER_WIDTH / 2, core_bottom + (index + 0.5) * slot]
    gates["u_gate_fab"] = [(east_start + core_right) / 2, centre_y]
    hub = [(core_left + core_right) / 2, centre_y]

    # Hold the registers of the west-end units, of each bank and of the register file where the plan puts them. Left
    # free, the placer spreads a bank's registers over two macro widths, pulls the register file in among the banks and
    # stretches every tree that clocks them. Synthesis leaves the logic unnamed, so a region holds the named registers
    # and, where it says "logic", the logic that only its own registers feed and read. The placer closes a region to
    # all other cells, so each bank's band is kept narrow and the end regions leave a strip along the pin edges for
    # the port buffers.
    west_units = [unit + ".*" for unit in WEST_UNITS] + ["logic"]
    regions = [["west_end", core_left + PIN_STRIP, core_bottom, first_x - HALO, core_top, west_units]]
    for index, bank in enumerate(macros[:2 * BANKS_PER_ROW]):
        north = bank["orientation"] == "MX"
        low = bank["y"] - HALO - BANK_BAND if north else bank["y"] + bank["height"] + HALO
        regions.append([f"bank_{index}", bank["x"], low, bank["x"] + bank["width"], low + BANK_BAND,
                        [f"u_bank_{index}.{name}*" for name in READ_REGISTERS]])

    # Hold each bank's write registers in its outer channel beside the write port, which takes the west 300 um of the
    # macro's outer edge, with a strip of free rows along the keep-out for diodes and buffers. Kept with the read
    # registers, they reached the write pins by met4 legs round the macro that broke the antenna rule even with a diode
    # at the pin.
    for index, bank in enumerate(macros[:2 * BANKS_PER_ROW]):
        north = bank["orientation"] == "MX"
        low, high = (bank["y"] + bank["height"] + HALO + DIODE_STRIP, core_top) if north else \
            (core_bottom, bank["y"] - HALO - DIODE_STRIP)
        regions.append([f"bank_{index}_write", bank["x"], low, bank["x"] + WRITE_PORT_WIDTH, high,
                        [f"u_bank_{index}.{name}*" for name in WRITE_REGISTERS]])
    channel_bottom = macros[BANKS_PER_ROW]["y"] + bank_height + HALO
    channel_top = macros[0]["y"] - HALO

    # Pack the Doppler units, the result FIFO's storage and the drain's result registers against the east end of the
    # banks, with the logic that only they read, so that the last clk_core sink lies about 4 mm from the clock pin.
    # Only the register file and the FIFO's clk_fab side stay at the east end, by their pins.
    east_units = [unit + ".*" for unit in EAST_UNITS] + ["clock:clk_fab", "gate:u_gate_fab", "u_gate_fab.*", "logic"]
    regions.append(["east_end", east_start, core_bottom, core_right - PIN_STRIP, core_top, east_units])
    doppler = [f"u_gate_{region}.*" for region in DOPPLER_GATES] + [unit + ".*" for unit in DOPPLER_UNITS]
    regions.append(["doppler", doppler_west, core_bottom, doppler_east, core_top, doppler + ["u_drain.write_result_q*", "logic"]])
    print(f"macros: banks from x {first_x:.2f} to {bank_east:.2f} um with {outer:.2f} um outer channels, presum at "
          f"{presum_x:.2f} lifted {lift:.2f} um, centre channel {channel_top - channel_bottom + 2 * HALO:.2f} um, "
          f"{len(channels)} channels, {len(gates)} gate sites")

    # outputs for the stage scripts and the checks
    plan.update({"macros": macros, "channels": channels, "gates": gates, "hub": hub, "halo": HALO, "regions": regions})
    json.dump(plan, open(os.path.join(flow_dir, "floorplan.json"), "w"), indent=1)
    with open(os.path.join(flow_dir, "macro_places.tcl"), "w") as out:
        out.write(f"set macro_halo {HALO}\n")
        out.write("set macro_places {\n")
        for macro in macros:
            out.write(f"  {{{macro['pattern']} {macro['master']} {macro['x']:.3f} {macro['y']:.3f} {macro['orientation']}}}\n")
        out.write("}\nset channel_boxes {\n")
        for box in channels:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\nset gate_sites {\n")
        for name, (x, y) in gates.items():
            out.write(f"  {{{name} {x:.3f} {y:.3f}}}\n")
        out.write("}\nset unit_regions {\n")
        for name, x1, y1, x2, y2, units in regions:
            out.write(f"  {{{name} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} {{{' '.join(units)}}}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
