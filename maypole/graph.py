"""Timing graph"""

import numpy as np

REGISTER_KINDS = ("flop", "latch", "clock_gate", "macro")


def _csr(sources, targets, labels, count):
    order = np.argsort(sources, kind="stable")
    start = np.zeros(count + 1, dtype=np.int64)
    np.cumsum(np.bincount(sources, minlength=count), out=start[1:])
    return start, targets[order].astype(np.int32), labels[order].astype(np.int32)


class TimingGraph:
    """Pins joined by net edges (driver to load) and cell arcs, as compressed sparse rows."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        pin_count = len(design.pin_name)
        self.num_pins = pin_count

        # Join every driver to every load of its net
        net_sources = []
        net_targets = []
        for drivers, loads in zip(design.net_drivers, design.net_loads):
            if not drivers or not loads:
                continue
            for driver in drivers:
                for load in loads:
                    if load != driver:
                        net_sources.append(driver)
                        net_targets.append(load)

        # Resolve arcs and checks once per cell
        per_cell = {}
        for name in set(design.inst_cell):
            cell = library.cells[name]
            arcs = [arc for arc in cell.arcs if not arc.is_check]
            checks = [arc for arc in cell.arcs if arc.is_check]
            clocks = cell.clock_pins if cell.kind in REGISTER_KINDS else []
            per_cell[name] = (arcs, checks, clocks)

        arc_sources = []
        arc_targets = []
        self.arc_lib = []
        self.checks = []
        register_clock_pins = []
        for instance, (cell_name, pins) in enumerate(zip(design.inst_cell, design.inst_pins)):
            arcs, checks, clocks = per_cell[cell_name]
            for arc in arcs:
                source = pins.get(arc.from_pin)
                target = pins.get(arc.to_pin)
                if source is None or target is None:
                    continue
                arc_sources.append(source)
                arc_targets.append(target)
                self.arc_lib.append((instance, arc))
            for arc in checks:
                self.checks.append((instance, arc))
            for pin_name in clocks:
                pin = pins.get(pin_name)
                if pin is not None:
                    register_clock_pins.append(pin)

        arc_count = len(arc_sources)
        self.num_arcs = arc_count
        self.arc_inst = np.fromiter((entry[0] for entry in self.arc_lib), dtype=np.int32,
                                    count=arc_count)
        self.arc_from = np.asarray(arc_sources, dtype=np.int32)
        self.arc_to = np.asarray(arc_targets, dtype=np.int32)

        sources = np.concatenate([np.asarray(net_sources, dtype=np.int64),
                                  np.asarray(arc_sources, dtype=np.int64)])
        targets = np.concatenate([np.asarray(net_targets, dtype=np.int64),
                                  np.asarray(arc_targets, dtype=np.int64)])
        labels = np.concatenate([np.full(len(net_sources), -1, dtype=np.int64),
                                 np.arange(arc_count, dtype=np.int64)])
        self.num_edges = len(sources)
        self.fanout_start, self.fanout_pin, self.fanout_arc = _csr(sources, targets, labels,
                                                                   pin_count)
        self.fanin_start, self.fanin_pin, self.fanin_arc = _csr(targets, sources, labels,
                                                                pin_count)

        self.is_register_clock_pin = np.zeros(pin_count, dtype=bool)
        if register_clock_pins:
            self.is_register_clock_pin[np.asarray(register_clock_pins, dtype=np.int64)] = True

    def fanout(self, pin):
        start, stop = self.fanout_start[pin], self.fanout_start[pin + 1]
        return zip(self.fanout_pin[start:stop].tolist(), self.fanout_arc[start:stop].tolist())

    def fanin(self, pin):
        start, stop = self.fanin_start[pin], self.fanin_start[pin + 1]
        return zip(self.fanin_pin[start:stop].tolist(), self.fanin_arc[start:stop].tolist())
