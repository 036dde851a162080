#!/usr/bin/env python3
# Block testbench vectors

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fmc_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top"

# Script operations, as the bench decodes them
OP_END = 0x00
OP_WAIT = 0x01
OP_AT = 0x02
OP_MARK = 0x03
OP_TEXT = 0x04
OP_PRINT = 0x05
OP_SETUP = 0x06
OP_WATCHDOG = 0x07
OP_LANE = 0x10
OP_FIRE = 0x11
OP_MEASURE = 0x12
OP_DRAIN_LIMIT = 0x13
OP_STOP = 0x14
OP_WRITE = 0x20
OP_READ = 0x21
OP_OVERLAP = 0x22
OP_AFTER_RESET = 0x23
OP_FRAME_COUNT = 0x24
OP_READY = 0x30
OP_CORE_RESET = 0x40
OP_LANE_RESET = 0x41
OP_ALL_RESET = 0x42
OP_JUNK = 0x43
OP_STOPPED_RESET = 0x44
OP_WAIT_SEQUENCE = 0x50
OP_WAIT_QUIET = 0x51
OP_SEEN = 0x26
OP_LANE_LOCK = 0x47
OP_RESET_FIRE = 0x48

READY_HIGH = 0
READY_LOW = 1
READY_TOGGLE = 2
READY_RANDOM = 3

KIND_MANDATORY = 0
KIND_OPTIONAL = 1
KIND_CHOICE = 2
KIND_EMPTY_OPTION = 3

# Registers
ID = 0x00
CONTROL = 0x01
GATE_START = 0x02
GATE_BLOCKS = 0x03
LMS_STEP = 0x04
SETTINGS_TAG = 0x05
DESKEW_TIMEOUT = 0x06
STATUS = 0x07
TX_COUNT = 0x08
DROP_COUNT = 0x09
ABANDON_COUNT = 0x0A
FRAME_COUNT = 0x0B
ID_VALUE = 0x464D4301

# STATUS bits
OVERRUN = 1 << 0
DESKEW = 1 << 1
LOSS = 1 << 2
LANE_RESET = 1 << 3
FIRE_OPEN = 1 << 4
EARLY_CLOSE = 1 << 5
EMPTY = 1 << 6
FIRE_CLOSE = 1 << 7

# Outcome that the scenario leaves open: complete, or abandoned before a write.
# Only the clock phase may leave it open, as with a skew of 9 words.
EITHER = "either"

# Timing of the scenarios in core cycles
LEAD_CYCLES = 30
FIRE_GUARD = 16
GATE_MARGIN = 20
HALF_MARGIN = 150
TRACE_OVERHEAD = 60

# Window after the estimated marker in which a fire ends a held firing
HELD_FIRST = 5
HELD_LAST = 15

# Core reset offsets from the fire, swept through a two-block transmit's compression,
# and the offset at which its first frames are out (measured on the RTL, about 294)
SWEEP_FIRST = 200
SWEEP_LAST = 570
SWEEP_STEP = 10
SWEEP_FIRST_FRAME = 320

COMPLETE = model.COMPLETE
BEFORE = model.ABANDON_BEFORE_WRITE
AFTER = model.ABANDON_AFTER_WRITE


class ScenarioError(Exception):
    pass


class Firing:
    def __init__(self, fire_cycle, words, outcome, cause, timing, held=False):
        self.fire_cycle = fire_cycle
        self.words = words
        self.outcome = outcome
        self.cause = cause
        self.timing = timing
        self.checked = False
        self.held = held


class Transmit:
    def __init__(self, epoch, sequence, tx, programmed, settings, dropped):
        self.epoch = epoch
        self.sequence = sequence
        self.tx = tx
        self.programmed = programmed
        self.settings = dict(settings)
        self.dropped = dropped
        self.fires = 0
        self.firings = []
        self.close_cycle = None
        self.busy_until = [0, 0, 0, 0]
        self.scene = None
        self.may_be_empty = False


def group_outcomes(outcomes, group):
    """One group's firing outcomes; a firing may give each group its own (a tuple)."""
    return [o[group] if isinstance(o, tuple) else o for o in outcomes]


class Case:
    """One bench run: its script, lane data and expected frames."""

    def __init__(self, name, seed, lead=LEAD_CYCLES, junk=False):
        self.name = name
        self.random = random.Random(seed)
        self.seed = seed
        self.lead = lead
        self.script = [(OP_SETUP << 56) | (int(junk) << 40) | (lead << 32) | (seed & 0xFFFFFFFF)]
        self.script.append(OP_WATCHDOG << 56)
        self.scans = []
        self.bank = []
        self.expected = []
        self.choices = 0
        self.now = 0
        self.base = 0
        self.last_strobe = None
        self.lane_style = "echo"
        self.bubbles = [0, 0, 0, 0]
        self.compressor_free = [0, 0, 0, 0]
        self.transmits = []
        self.last_started = None
        self.reset_strobe = None
        self.reset_block(epoch=0)

    # Block state after a core reset
    def reset_block(self, epoch):
        self.epoch = epoch
        self.enable = False
        self.staged = {"start": 0, "blocks": 32, "step": 16}
        self.committed = {"start": 0, "blocks": 32, "step": 16, "tag": 0}
        self.tag = 0
        self.timeout = 16
        self.status = 0
        self.status_unknown = 0
        self.status_any = 0
        self.tx_count = 0
        self.drop_count = 0
        self.abandon_count = 0
        self.abandon_unknown = False
        self.sequence = 0
        self.open = None

    # Status bits that are certain, and bits that the scenario leaves open
    def set_status(self, bits):
        self.status |= bits
        self.status_unknown &= ~bits

    def maybe_status(self, bits):
        self.status_unknown |= bits & ~self.status

    # Script words
    def emit(self, operation, value=0, cycles=0):
        self.script.append((operation << 56) | value)
        self.now += cycles

    def text(self, message):
        print(f"  {self.name}: {message}")
        data = message.encode("ascii")
        for i in range(0, len(data), 7):
            chunk = data[i:i + 7].ljust(7, b"\0")
            self.emit(OP_TEXT, int.from_bytes(chunk, "big"))
        self.emit(OP_PRINT)

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles, cycles)

    def at(self, cycle):
        if cycle < self.now + 2:
            raise ScenarioError(f"{self.name}: cycle {cycle} is already past (script at {self.now})")
        self.emit(OP_AT, cycle)
        self.now = cycle

    def mark(self, gap=0):
        """Start a new time origin, gap cycles after every estimate so far."""
        latest = self.base + self.now
        for transmit in self.transmits:
            latest = max(latest, transmit.close_cycle or 0)
        self.base = latest + gap
        self.now = 0
        self.emit(OP_MARK)

    def absolute(self, cycle):
        return self.base + cycle

    def ready(self, mode, chance=128):
        self.emit(OP_READY, (chance << 8) | mode)

    # Register port
    def write(self, address, value):
        self.emit(OP_WRITE, (address << 40) | (value & 0xFFFFFFFF), 3)
        self.apply_write(address, value)

    def apply_write(self, address, value):
        if address == CONTROL:
            self.enable = bool(value & 1)
        elif address == GATE_START:
            self.staged["start"] = value & 0xFFF
        elif address == GATE_BLOCKS:
            self.staged["blocks"] = value & 0x3F
        elif address == LMS_STEP:
            self.staged["step"] = value & 0xFF
        elif address == SETTINGS_TAG:
            self.tag = value & 0xFF
            blocks = self.staged["blocks"]
            if blocks == 0 or blocks > model.MAX_BLOCKS:
                blocks = model.MAX_BLOCKS
            self.committed = {"start": self.staged["start"], "blocks": blocks,
                              "step": self.staged["step"], "tag": self.tag}
        elif address == DESKEW_TIMEOUT:
            self.timeout = value & 0xFF
        elif address == STATUS:
            self.status &= ~value
            self.status_unknown &= ~value
            self.status_any &= ~value

    def register_value(self, address):
        """The value a read returns, and the mask of bits that are known."""
        values = {
            ID: ID_VALUE,
            GATE_START: self.staged["start"],
            GATE_BLOCKS: self.staged["blocks"],
            LMS_STEP: self.staged["step"],
            SETTINGS_TAG: self.tag,
            DESKEW_TIMEOUT: self.timeout,
            STATUS: self.status,
            TX_COUNT: self.tx_count,
            DROP_COUNT: self.drop_count,
            ABANDON_COUNT: self.abandon_count,
        }
        if address == CONTROL:
            return int(self.enable), 0xFFFFFFFF
        if address == STATUS:
            return self.status, 0xFFFFFFFF & ~self.status_unknown & ~self.status_any
        if address == ABANDON_COUNT and self.abandon_unknown:
            return 0, 0
        if address == FRAME_COUNT:
            raise ScenarioError("use frame_count() for FRAME_COUNT")
        return values.get(address, 0), 0xFFFFFFFF

    def read(self, address, expect=None, mask=None, any_mask=0):
        value, known = self.register_value(address)
        if expect is not None:
            value = expect
        if mask is not None:
            known = mask
        if address == STATUS and any_mask == 0:
            any_mask = self.status_any
        self.emit(OP_READ, (address << 40) | (value & 0xFFFFFFFF), 3)
        self.script.append(((any_mask & 0xFFFFFFFF) << 32) | (known & 0xFFFFFFFF))

    def overlap(self, address, first, second):
        self.emit(OP_OVERLAP, (address << 40) | first, 6)
        self.script.append(second)
        self.apply_write(address, first)

    def after_reset(self, address, early, late, strobe=True):
        """Transfers at the second edge after core_rst_n rises, ignored, and a write at the third, taken.

        The bench presents a write of early (and a fire strobe) at the second
        edge and a write of late at the third, then reads the register back.
        """
        self.apply_write(address, late)
        self.emit(OP_AFTER_RESET, (address << 40) | (int(strobe) << 32) | (early & 0xFFFFFFFF), 5)
        self.script.append(late & 0xFFFFFFFF)
        self.read(address)

    def reset_fire(self, reset_cycles, strobe_edge, tx, avg, lead=20):
        """Core reset of reset_cycles, CONTROL.enable written at the third edge after it, a fire at strobe_edge.

        The lanes run on through the reset, and their scans start lead cycles
        after the strobe.
        """
        if not 16 <= reset_cycles < 256 or strobe_edge < 3:
            raise ScenarioError(f"{self.name}: core reset of {reset_cycles} cycles with a fire at edge {strobe_edge}")
        self.check_firing_end(self.absolute(self.now), "core_reset")
        self.now += 2 + reset_cycles
        self.after_core_reset()
        self.apply_write(CONTROL, 1)
        self.now += strobe_edge - 1
        self.reset_strobe = (reset_cycles, strobe_edge, lead)
        saved_lead, self.lead = self.lead, lead
        try:
            sequence = self.fire(None, tx, avg)
        finally:
            self.lead = saved_lead
            self.reset_strobe = None
        self.now += max(6 - strobe_edge, 1)
        return sequence

    def frame_count(self):
        self.emit(OP_FRAME_COUNT, 0, 3)

    def settings(self, start, blocks, step, tag):
        self.write(GATE_START, start)
        self.write(GATE_BLOCKS, blocks)
        self.write(LMS_STEP, step)
        self.write(SETTINGS_TAG, tag)

    # Lane data
    def new_scene(self):
        """Reflectors of one transmit, one list per channel."""
        scene = []
        for _ in range(model.CHANNELS):
            reflectors = [(self.random.uniform(0, 200), self.random.uniform(700, 1400),
                           self.random.uniform(8, 14), self.random.uniform(0, 2 * math.pi))]
            for _ in range(self.random.randint(2, 4)):
                reflectors.append((self.random.uniform(0, 3600), self.random.uniform(60, 900),
                                   self.random.uniform(6, 30), self.random.uniform(0, 2 * math.pi)))
            scene.append(reflectors)
        return scene

    def channel_samples(self, scene, channel, start, length):
        if self.lane_style == "noise":
            return [self.random.randint(-2048, 2047) for _ in range(length)]
        if self.lane_style == "extreme":
            return [2047 if (channel + i) % 2 == 0 else -2048 for i in range(start, start + length)]
        samples = []
        reflectors = scene[channel]
        for i in range(start, start + length):
            value = 0.0
            for depth, amplitude, width, phase in reflectors:
                distance = (i - depth) / width
                if abs(distance) < 4.0:
                    value += amplitude * math.exp(-distance * distance) * math.sin(2 * math.pi * i / 10.0 + phase)
            value += self.random.gauss(0.0, 6.0)
            samples.append(max(-2048, min(2047, int(round(value)))))
        return samples

    def make_scans(self, scene, start, blocks, identical=False):
        """Register one firing's four lane scans; returns scan ids and lane words."""
        length = blocks * model.BLOCK_SAMPLES
        scans = []
        words = []
        lanes = 1 if identical else model.GROUPS
        for lane in range(lanes):
            channels = [self.channel_samples(scene, 4 * lane + j, start, length) for j in range(4)]
            gate = [model.lane_word([channels[j][s] for j in range(4)]) for s in range(length)]
            scans.append(len(self.scans))
            self.scans.append((len(self.bank), start, length))
            self.bank.extend(gate)
            words.append([0] * start + gate)
        if identical:
            scans = scans * model.GROUPS
            words = words * model.GROUPS
        return scans, words

    # Timing estimates, in absolute core cycles
    def firing_timing(self, fire_cycle, skews, start, length):
        stretch = 1.0
        if max(self.bubbles) > 0:
            stretch = 1.15 / (1.0 - max(self.bubbles) / 256.0)
        marker_early = fire_cycle + self.lead + 3
        marker_late = marker_early + 2 * max(skews)
        release = marker_late + 8
        first_write = max(release, marker_early + 2 * start * stretch) + 8
        gate_end = marker_late + 2 * (start + length) * stretch + 15
        return {"marker": marker_early, "first_write": first_write, "end": gate_end}

    def check_firing_end(self, event_cycle, what):
        """The last firing must be over (or cut as planned) at event_cycle."""
        transmit = self.last_started
        if transmit is None or not transmit.firings:
            return
        firing = transmit.firings[-1]
        if firing.checked:
            return
        timing = firing.timing
        outcome = firing.outcome
        cause = firing.cause

        # A firing that only a stopped lane leaves open must be cut after the other gates end
        if isinstance(outcome, tuple):
            outcome = COMPLETE
            cause = None
        if what == "fire" and event_cycle - firing.fire_cycle <= FIRE_GUARD:
            raise ScenarioError(f"{self.name}: fire at {event_cycle} is within the fire guard")
        if cause == what and outcome == AFTER:
            if not timing["first_write"] + GATE_MARGIN <= event_cycle <= timing["end"] - GATE_MARGIN:
                raise ScenarioError(f"{self.name}: {what} at {event_cycle} does not cut the gate "
                                    f"{timing['first_write']:.0f}..{timing['end']:.0f} after a write")
            firing.checked = True
        elif cause == what and outcome == BEFORE and firing.held:
            # A lane without its marker keeps the other groups held, until their buffers
            # reach the high-water mark about 13 lane words after the marker
            if not timing["marker"] + HELD_FIRST <= event_cycle <= timing["marker"] + HELD_LAST:
                raise ScenarioError(f"{self.name}: {what} at {event_cycle} does not cut the held firing "
                                    f"after its marker at {timing['marker']:.0f}")
            firing.checked = True
        elif cause == what and outcome == BEFORE:
            if event_cycle > timing["marker"] - 5:
                raise ScenarioError(f"{self.name}: {what} at {event_cycle} comes after the marker")
            firing.checked = True
        elif event_cycle < timing["end"] + GATE_MARGIN:
            raise ScenarioError(f"{self.name}: {what} at {event_cycle} comes before the gate end "
                                f"{timing['end']:.0f}")
        else:
            firing.checked = True

    def halves_free(self, cycle):
        """Whether every group has a half free at cycle, with the margin it has."""
        worst = None
        for group in range(model.GROUPS):
            busy = [t.busy_until[group] for t in self.transmits
                    if not t.dropped and t is not self.open and t.epoch == self.epoch]
            busy = sorted(b for b in busy if b > cycle - 5 * HALF_MARGIN)
            if len(busy) >= 2:
                margin = busy[-2] - cycle
                if worst is None or margin > worst:
                    worst = margin
        return worst

    def close_transmit(self, transmit, cycle, early):
        if transmit.close_cycle is not None:
            return
        if early and transmit.fires < transmit.programmed and not transmit.dropped:
            self.set_status(EARLY_CLOSE)
        if transmit.dropped:
            transmit.close_cycle = cycle
            return
        if transmit.firings and transmit.firings[-1].outcome == COMPLETE:
            cycle = max(cycle, transmit.firings[-1].timing["end"])
        transmit.close_cycle = cycle
        outcomes = [f.outcome for f in transmit.firings]
        options = [outcomes]
        if EITHER in outcomes:
            options = [[COMPLETE if o == EITHER else o for o in outcomes],
                       [BEFORE if o == EITHER else o for o in outcomes]]

        # A group's half closes empty when its own firings leave a count of zero
        group_empty = []
        for option in options:
            group_empty.append([model.transmit_is_empty(
                model.Transmit(None, [], group_outcomes(option, group), transmit.programmed))
                for group in range(model.GROUPS)])
        empty_options = [any(groups) for groups in group_empty]
        if all(empty_options):
            self.set_status(EMPTY)
        elif any(empty_options):
            self.maybe_status(EMPTY)
        choice = None
        if len(options) > 1:
            choice = self.choices
            self.choices += 1
        for number, option in enumerate(options):
            kind = KIND_MANDATORY if choice is None else KIND_CHOICE
            if self.add_frames(transmit, option, kind, choice, number) == 0 and choice is not None:
                transmit.may_be_empty = True
                self.expected.append({"epoch": transmit.epoch, "sequence": transmit.sequence,
                                      "channel": 0, "segment": 0, "words": [], "kind": KIND_EMPTY_OPTION,
                                      "choice": choice, "option": number})

        # Estimate when each group hands the half back
        settings = transmit.settings
        length = settings["blocks"] * model.BLOCK_SAMPLES
        for group in range(model.GROUPS):
            kept = bin(model.keep_mask(transmit.tx, group)).count("1")
            if kept == 0 or all(groups[group] for groups in group_empty):
                transmit.busy_until[group] = cycle
                continue
            begin = max(cycle, self.compressor_free[group])
            finish = begin + kept * (length + TRACE_OVERHEAD)
            self.compressor_free[group] = finish
            transmit.busy_until[group] = finish

    def add_frames(self, transmit, outcomes, kind, choice, option):
        settings = transmit.settings
        count = 0
        for group in range(model.GROUPS):
            record = model.Record(transmit.tx, transmit.sequence, settings["tag"],
                                  model.keep_mask(transmit.tx, group), settings["start"],
                                  settings["blocks"], settings["step"])
            group_transmit = model.Transmit(record, [f.words[group] for f in transmit.firings],
                                            group_outcomes(outcomes, group), transmit.programmed)
            for frame in model.transmit_frames(group_transmit):
                self.expected.append({
                    "epoch": transmit.epoch,
                    "sequence": transmit.sequence,
                    "channel": group * model.LANE_CHANNELS + frame.channel,
                    "segment": frame.segment,
                    "words": frame.frame(group),
                    "kind": kind,
                    "choice": choice or 0,
                    "option": option,
                })
                count += 1
        return count

    # Pulse sequencer
    def fire(self, cycle, tx, avg, outcome=COMPLETE, cause=None, skews=(0, 0, 0, 0), nomark=(),
             measure=False, expect="auto", identical=False, stops=None):
        """Fire at cycle (None: at once); outcome is what becomes of this firing.

        stops maps a lane to the word index at which its scan stops, so its
        group stays released until the next fire cuts the firing. A stop
        past the first gate word pair gives that group ABANDON_AFTER_WRITE
        and the other groups COMPLETE, and cause must be "fire".

        expect is "auto" (the half estimate decides, with margin), "start",
        "drop" (checked against the estimate) or "stalled" (dropped because
        the output is stalled, which the estimate does not model).
        """
        if cycle is not None:
            self.at(cycle)
        absolute = self.absolute(self.now)

        # Start the guard only at a strobe taken. A strobe while disabled sets
        # nothing and starts no guard, and one inside the guard does not extend it.
        enabled = self.enable is True
        closing = enabled and self.last_strobe is not None and absolute - self.last_strobe <= FIRE_GUARD
        taken = enabled and not closing
        if closing:
            self.set_status(FIRE_CLOSE)
        if taken:
            self.last_strobe = absolute
        if min(skews) != 0:
            raise ScenarioError(f"{self.name}: the earliest lane must have skew 0")
        stops = stops or {}
        if stops:
            continuing = self.open is not None and self.open.tx == tx
            gate = self.open.settings if continuing else self.committed
            start = gate["start"]
            length = gate["blocks"] * model.BLOCK_SAMPLES
            if outcome != COMPLETE or cause != "fire":
                raise ScenarioError(f"{self.name}: a stopped lane needs outcome COMPLETE and cause fire")
            for lane, index in stops.items():
                if not start + 2 <= index < start + length:
                    raise ScenarioError(f"{self.name}: lane {lane} stops at {index}, outside the gate "
                                        f"{start}..{start + length - 1} after its first word pair")
            outcome = tuple(AFTER if lane in stops else COMPLETE for lane in range(model.GROUPS))

        first = self.open is None or self.open.tx != tx
        transmit = self.open
        if taken and first:
            self.check_firing_end(absolute, "fire")
            if self.open is not None:
                self.close_transmit(self.open, absolute, early=True)
            margin = self.halves_free(absolute)
            dropped = margin is not None and margin > -HALF_MARGIN
            if expect == "drop":
                if margin is None or margin < HALF_MARGIN:
                    raise ScenarioError(f"{self.name}: transmit at {cycle} may find a free half")
                dropped = True
            elif expect == "start":
                dropped = False
            elif expect == "stalled":
                dropped = True
            elif dropped:
                raise ScenarioError(f"{self.name}: transmit at {cycle} is too close to a busy half "
                                    f"({margin} cycles)")
            transmit = Transmit(self.epoch, self.sequence, tx, avg + 1, self.committed, dropped)
            transmit.scene = self.new_scene()
            self.sequence += 1
            self.transmits.append(transmit)
            self.open = transmit
            if dropped:
                self.set_status(OVERRUN)
                self.drop_count += 1
            else:
                self.tx_count += 1
                self.last_started = transmit
        elif taken and not transmit.dropped:
            self.check_firing_end(absolute, "fire")

        # Lane scans always follow the pulse
        settings = transmit.settings if transmit is not None else self.committed
        scene = transmit.scene if transmit is not None else self.new_scene()
        scans, words = self.make_scans(scene, settings["start"], settings["blocks"], identical)
        if closing:
            scans = [0xFFFF] * model.GROUPS
        for lane in range(model.GROUPS):
            value = (lane << 48) | (scans[lane] << 32) | (skews[lane] << 24)
            value |= (int(lane in nomark) << 16) | (self.bubbles[lane] << 8)
            self.emit(OP_LANE, value)
        for lane, index in sorted(stops.items()):
            self.emit(OP_STOP, (lane << 48) | index)
        if measure:
            last_index = settings["start"] + settings["blocks"] * model.BLOCK_SAMPLES - 1
            self.emit(OP_MEASURE, (transmit.sequence << 32) | last_index)
        if self.reset_strobe is None:
            self.emit(OP_FIRE, (tx << 4) | avg, 1)
        else:
            reset_cycles, strobe_edge, lead = self.reset_strobe
            self.emit(OP_RESET_FIRE, (CONTROL << 40) | (reset_cycles << 32) | (strobe_edge << 24) | (lead << 16)
                      | (tx << 4) | avg, 1)
            self.script.append(1)

        if not taken or transmit is None:
            return None
        transmit.fires += 1
        if not transmit.dropped:
            timing = self.firing_timing(absolute, skews, settings["start"],
                                        settings["blocks"] * model.BLOCK_SAMPLES)
            held = bool(nomark) and cause == "fire"
            transmit.firings.append(Firing(absolute, words, outcome, cause, timing, held))
            cause_bits = {"timeout": DESKEW, "loss": LOSS, "lane_reset": LANE_RESET, "fire": FIRE_OPEN,
                          "timeout_or_loss": DESKEW | LOSS, "handshake": LANE_RESET, "core_reset": 0,
                          None: 0}[cause]
            if isinstance(outcome, tuple):
                self.abandon_count += 1
                self.set_status(FIRE_OPEN)
            elif outcome in (BEFORE, AFTER):
                self.abandon_count += 1
                if cause == "timeout_or_loss":
                    self.status_any |= cause_bits
                    self.maybe_status(cause_bits)
                else:
                    self.set_status(cause_bits)

                # The lane's group abandons the fire at once, and the other groups follow
                # either its sts_abandon or the deskew timeout. The specification leaves
                # the latency that decides between them open.
                if cause == "handshake":
                    self.maybe_status(DESKEW)
            elif outcome == EITHER:
                self.abandon_unknown = True
                self.maybe_status(cause_bits)
        if transmit.fires == transmit.programmed:
            last = transmit.firings[-1] if transmit.firings else None
            end = last.timing["end"] if last is not None else absolute
            self.close_transmit(transmit, end, early=False)
            self.open = None
        return transmit.sequence

    def wait_sequence(self, sequence, timeout=30000):
        """Wait for a transmit's frames; one that may send none waits for a quiet output."""
        for transmit in self.transmits:
            if transmit.epoch == self.epoch and transmit.sequence == sequence:
                break
        else:
            raise ScenarioError(f"{self.name}: no transmit with sequence {sequence}")
        sends = any(entry["epoch"] == self.epoch and entry["sequence"] == sequence
                    and entry["kind"] != KIND_EMPTY_OPTION for entry in self.expected)
        if transmit.may_be_empty or not sends:
            self.emit(OP_WAIT_QUIET, 1500)
        else:
            self.emit(OP_WAIT_SEQUENCE, (sequence << 32) | timeout)
        self.base = max(self.base + self.now, max(transmit.busy_until) + 100)
        self.now = 0
        self.emit(OP_MARK)

    def wait_quiet(self, cycles):
        self.emit(OP_WAIT_QUIET, cycles)
        self.mark(gap=cycles)

    def set_lanes(self, style, bubbles=(0, 0, 0, 0)):
        self.lane_style = style
        self.bubbles = list(bubbles)

    # Resets
    def core_reset(self, cycle, optional=()):
        """Reset the core alone; sequences in optional may have sent part of their frames."""
        self.at(cycle)
        self.check_firing_end(self.absolute(cycle), "core_reset")
        for entry in self.expected:
            if entry["epoch"] == self.epoch and entry["sequence"] in optional:
                entry["kind"] = KIND_OPTIONAL
        self.emit(OP_CORE_RESET, 0, 2 + 16)
        self.after_core_reset()

    def after_core_reset(self):
        for transmit in self.transmits:
            if transmit.close_cycle is None:
                transmit.close_cycle = self.absolute(self.now)
                transmit.dropped = True
        self.reset_block(self.epoch + 1)
        self.compressor_free = [0, 0, 0, 0]
        self.last_strobe = None
        self.last_started = None

    def lane_reset(self, cycle, lanes):
        self.at(cycle)
        self.check_firing_end(self.absolute(cycle), "lane_reset")
        self.emit(OP_LANE_RESET, lanes, 2 + 34)

    def all_reset(self, cycle=None, optional=(), together=False):
        if cycle is not None:
            self.at(cycle)
            self.check_firing_end(self.absolute(cycle), "core_reset")
        for entry in self.expected:
            if entry["epoch"] == self.epoch and entry["sequence"] in optional:
                entry["kind"] = KIND_OPTIONAL
        self.emit(OP_ALL_RESET, int(together), 2 + 34)
        self.after_core_reset()

    def stopped_reset(self, cycle, stop_ns, optional=()):
        """Stop core_clk, reset the core for stop_ns, then hold the reset 16 cycles of the restarted clock."""
        self.at(cycle)
        self.check_firing_end(self.absolute(cycle), "core_reset")
        for entry in self.expected:
            if entry["epoch"] == self.epoch and entry["sequence"] in optional:
                entry["kind"] = KIND_OPTIONAL
        self.emit(OP_STOPPED_RESET, stop_ns, 2 + 16)
        self.after_core_reset()

    def lane_clock_lock(self, offsets):
        """Lane k rises offsets[k] ns after a core_clk rising edge, at the nominal period."""
        self.emit(OP_LANE_LOCK, sum(offset << (8 * lane) for lane, offset in enumerate(offsets)), 4)

    # Collect the reads of a register, then check that each bit of bits was read as set
    def seen_start(self, address):
        self.emit(OP_SEEN, (address << 40) | (1 << 32))

    def seen_check(self, address, bits):
        self.emit(OP_SEEN, (address << 40) | bits)

    def junk(self, cycles):
        self.emit(OP_JUNK, cycles, cycles)

    def end(self):
        """End the script; the watchdog allows twice the estimated length."""
        self.emit(OP_END)
        self.script[1] = (OP_WATCHDOG << 56) | int(2 * (self.base + self.now) + 20000)

    # Files
    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        frames = []
        index = [len(self.expected)]
        # The index holds the epoch in 4 bits, which the bench unwraps in order
        previous = 0
        for entry in self.expected:
            if not 0 <= entry["epoch"] - previous < 16:
                raise ScenarioError(f"{self.name}: expected frames jump from epoch {previous} to {entry['epoch']}")
            previous = entry["epoch"]
            offset = len(frames)
            words = entry["words"]
            frames.extend(words)
            index.append((offset << 44) | (len(words) << 37) | ((entry["epoch"] % 16) << 33)
                         | (entry["sequence"] << 17) | (entry["channel"] << 13) | (entry["segment"] << 11)
                         | (entry["kind"] << 9) | (entry["choice"] << 4) | entry["option"])
        scans = [(offset << 44) | (start << 32) | (length << 20) for offset, start, length in self.scans]
        limits = {"script.hex": (self.script, 8192), "scans.hex": (scans, 1024),
                  "bank.hex": (self.bank, 131072), "frames.hex": (frames, 65536),
                  "index.hex": (index, 4096)}
        for name, (values, depth) in limits.items():
            if len(values) > depth:
                raise ScenarioError(f"{self.name}: {name} has {len(values)} entries, the bench holds {depth}")
            digits = 12 if name == "bank.hex" else 16
            lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
            (folder / name).write_text("\n".join(lines) + "\n")
        mandatory = sum(1 for e in self.expected if e["kind"] == KIND_MANDATORY)
        print(f"  {self.name}: {len(self.script)} script words, {len(self.bank)} lane words, "
              f"{len(self.expected)} expected frames ({mandatory} mandatory)")


# Runs

def start_case(case, start, blocks, step, tag):
    case.text("enable and settings")
    case.write(CONTROL, 1)
    case.settings(start, blocks, step, tag)
    case.mark()


def final_status(case):
    case.wait_quiet(200)
    case.text("final status and counters")
    case.read(STATUS)
    case.read(TX_COUNT)
    case.read(DROP_COUNT)
    case.read(ABANDON_COUNT)
    case.frame_count()


def finish_case(case):
    final_status(case)
    case.end()


# Sections that follow a run's own final checks

def odd_gates(case):
    start_case(case, 1, 3, 16, 0xB0)

    # Two firings each, the second fire clear of the first gate
    gates = ((1, 3, 16), (77, 5, 200), (3, 31, 255))
    for number, (start, blocks, step) in enumerate(gates):
        case.text(f"gate start {start}, {blocks} blocks, step {step}")
        case.settings(start, blocks, step, 0xB1 + number)
        case.mark()
        case.fire(100, 2 * number, 1)
        sequence = case.fire(300 + 2 * (start + blocks * model.BLOCK_SAMPLES), 2 * number, 1)
        case.wait_sequence(sequence)

    case.text("gate start 4095, full length")
    case.settings(4095, 32, 16, 0xB8)
    case.mark()
    sequence = case.fire(100, 8, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)


def held_cut(case):
    case.set_lanes("echo")
    start_case(case, 5, 2, 16, 0xC3)

    # Lane 1 loses its marker, and the next fire comes while the other groups are held,
    # before their high-water mark. A long timeout keeps the deskew controller out of it.
    case.text("held firing cut by the next fire")
    case.write(DESKEW_TIMEOUT, 255)
    case.mark()
    case.fire(100, 4, 2)
    case.fire(700, 4, 2, outcome=BEFORE, cause="fire", nomark=(1,))
    marker = 700 + LEAD_CYCLES + 3
    sequence = case.fire(marker + 12, 4, 2)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)
    case.write(STATUS, FIRE_OPEN)
    case.write(DESKEW_TIMEOUT, 16)


def stopped_clock_resets(case):
    start_case(case, 0, 2, 16, 0x85)

    # The lanes stream on while core_clk is stopped
    for number, stop_ns in enumerate((20, 300, 2000)):
        case.text(f"core_clk stopped {stop_ns} ns in reset, block idle")
        sequence = case.fire(100, 0, 0)
        case.wait_sequence(sequence)
        case.stopped_reset(10, stop_ns)
        case.wait(4)
        case.read(STATUS)
        case.write(CONTROL, 1)
        case.settings(0, 2, 16, 0x86 + number)
        case.mark()
        sequence = case.fire(100, 0, 0)
        case.wait_sequence(sequence)
        case.read(STATUS)
        case.read(TX_COUNT)

    case.text("core_clk stopped in reset inside a gate")
    case.settings(0, 4, 16, 0x89)
    case.mark()
    case.fire(100, 3, 1)
    case.fire(700, 3, 1, outcome=AFTER, cause="core_reset")
    case.stopped_reset(900, 2000)
    case.wait(4)
    case.write(CONTROL, 1)
    case.settings(0, 4, 16, 0x8A)
    case.mark()
    sequence = case.fire(100, 3, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("core_clk stopped in reset during compression")
    case.mark()
    sequence = case.fire(100, 0, 0)
    case.stopped_reset(600, 2000, optional=(sequence,))
    case.wait(4)
    case.write(CONTROL, 1)
    case.settings(0, 4, 16, 0x8B)
    case.mark()
    sequence = case.fire(100, 0, 0)
    case.wait_sequence(sequence)


# Core reset length, strobe edge after the release and transmit of each fire
RESET_FIRES = ((16, 4, 9), (17, 5, 12), (18, 5, 3), (19, 4, 14))


def fires_after_core_reset(case):
    # Every half is free after a core reset, so a fire at the fourth or fifth edge
    # after the release must start its transmit with the reset settings
    for reset_cycles, strobe_edge, tx in RESET_FIRES:
        case.text(f"core reset of {reset_cycles} cycles, enable at edge 3, transmit {tx} fired at edge {strobe_edge}")
        case.mark()
        sequence = case.reset_fire(reset_cycles, strobe_edge, tx, 0)
        case.read(TX_COUNT)
        case.read(DROP_COUNT)
        case.read(STATUS)
        case.wait_sequence(sequence)
        case.frame_count()


def swept_core_resets(case):
    start_case(case, 0, 2, 16, 0xE1)

    # Step a core reset through the compression of a two-block transmit. Frames that
    # complete before a reset still count, so each transmit checks the reset before it.
    # Before the first frame is out, a clean transmit follows the reset instead.
    for offset in range(SWEEP_FIRST, SWEEP_LAST, SWEEP_STEP):
        case.text(f"core reset {offset} cycles after the fire")
        sequence = case.fire(100, 0, 0)
        case.core_reset(100 + offset, optional=(sequence,))
        case.wait(4)
        case.write(CONTROL, 1)
        case.settings(0, 2, 16, 0xE2)
        case.mark()
        if offset < SWEEP_FIRST_FRAME:
            sequence = case.fire(100, 0, 0)
            case.wait_sequence(sequence)

    case.text("clean transmit after the last reset")
    sequence = case.fire(100, 0, 0)
    case.wait_sequence(sequence)


# Lane 2's marker 225 ns (11.25 words) ahead of the other three
GAP_SKEWS = (12, 12, 0, 12)

# Lane clock phases in ns after a core_clk rising edge
GAP_PHASES = (5, 5, 0, 5)

# Lane 0 reset length in lane cycles, above the minimum of 16
GAP_RESET_CYCLES = 20

# Lane 0 reset offsets from the fire, in core cycles. Group 2 is released at about 61
# and its gap word reaches the head at about 77, so the sweep runs from well after the
# release to well after the gap word. An earlier reset abandons group 2 while it is
# held, which is another history.
GAP_OFFSETS = range(56, 83)

OVERFLOW_LANE_2 = 1 << 10


def released_gap_sweep(case):
    # Group 2 holds its marker while lane 2 streams on and is released just below its
    # high-water mark. The lane side sees the freed entries only through its
    # synchronizer, so it still drops one word after the release. A lane 0 reset then
    # abandons the firing, one core cycle later in each sub-trial. Every sub-trial
    # starts from the same lane clock phases and resets, so the history up to the
    # lane 0 reset is the same.
    #
    # The lost word reaches the core side as the gap bit of the next word, which a
    # released and an idle reader both read as it arrives. Read inside the firing it
    # abandons the firing as a loss, read after the lane 0 reset has ended the firing
    # it raises overflow of lane 2. So every STATUS read must show loss or overflow
    # bit 10, and the sweep must show each of them at least once. Every read must also
    # show empty (the transmit's only firing is abandoned), no other cause or overflow
    # bit, and ABANDON_COUNT 1. lane_reset is left open, because a loss seen first ends
    # the firing before the lane 0 reset reaches it.
    case.text("lane 2 drops a word after release, lane 0 reset swept across its gap word")
    case.seen_start(STATUS)
    for offset in GAP_OFFSETS:
        case.text(f"lane 0 reset {offset} cycles after the fire")
        case.lane_clock_lock(GAP_PHASES)
        case.all_reset()
        case.write(CONTROL, 1)
        case.write(DESKEW_TIMEOUT, 255)
        case.settings(0, 2, 16, 0xE3)
        case.mark()
        case.fire(100, 0, 0, outcome=AFTER, skews=GAP_SKEWS)
        case.last_started.firings[-1].checked = True
        case.at(100 + offset)
        case.emit(OP_LANE_RESET, (GAP_RESET_CYCLES << 16) | 0b0001, 2 + 2 * GAP_RESET_CYCLES + 2)
        case.maybe_status(LANE_RESET)
        case.status_any |= LOSS | OVERFLOW_LANE_2
        case.at(400)
        case.read(STATUS)
        case.read(ABANDON_COUNT)
    case.seen_check(STATUS, LOSS | OVERFLOW_LANE_2)
    case.write(STATUS, 0xFFF)


def run_workload():
    case = Case("workload", seed=101)
    start_case(case, 0, 32, 16, 0x11)
    case.emit(OP_DRAIN_LIMIT, 5000)
    case.text("transmit 0 at the 20 kHz pulse period")
    sequences = []
    for n in range(4):
        sequences.append(case.fire(100 + 5000 * n, 0, 0, measure=True))
    case.wait_sequence(sequences[-1])
    finish_case(case)
    return case


def run_skew():
    case = Case("skew", seed=202)
    start_case(case, 0, 2, 16, 0x22)
    case.read(DESKEW_TIMEOUT)
    case.text("skew up to 8 words, no loss")
    skews = [(0, 8, 3, 5), (8, 0, 8, 2), (6, 4, 0, 8), (8, 8, 8, 0)]
    for n, skew in enumerate(skews):
        sequence = case.fire(100 + 600 * n, 2, 3, skews=skew)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)

    case.text("skew of 12 words abandons")
    case.mark()
    case.fire(100, 3, 3)
    case.fire(700, 3, 3, outcome=BEFORE, cause="timeout_or_loss", skews=(12, 0, 0, 0))
    case.fire(1300, 3, 3, outcome=BEFORE, cause="timeout_or_loss", skews=(0, 12, 12, 12))
    sequence = case.fire(1900, 3, 3)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)
    case.write(STATUS, DESKEW | LOSS)
    case.read(STATUS)

    case.text("skew of 9 words, exact or abandoned")
    case.mark()
    case.fire(100, 4, 1)
    sequence = case.fire(700, 4, 1, outcome=EITHER, cause="timeout_or_loss", skews=(0, 9, 0, 0))
    case.wait_sequence(sequence)
    finish_case(case)
    return case


def run_settings():
    case = Case("settings", seed=303, lead=20)
    start_case(case, 1400, 32, 16, 0x31)
    case.text("gate start 1400 then 0")
    case.fire(100, 0, 0)
    case.write(GATE_START, 0)
    case.write(SETTINGS_TAG, 0x32)
    sequence = case.fire(5100, 0, 0)
    case.wait_sequence(sequence)

    case.text("settings written during a transmit")
    case.settings(100, 8, 40, 0x33)
    case.mark()
    case.fire(100, 0, 2)
    case.settings(600, 8, 200, 0x34)
    case.fire(1000, 0, 2)
    case.fire(1900, 0, 2)

    case.text("transmit 12 while transmit 0 compresses")
    sequence = case.fire(3300, 12, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("no free half, transmit dropped")
    case.settings(0, 32, 16, 0x35)
    case.mark()
    case.fire(100, 0, 0)
    case.fire(2400, 0, 0)
    case.fire(4700, 0, 1, expect="drop")
    case.fire(8000, 0, 1)
    sequence = case.fire(12000, 1, 0)
    case.wait_sequence(sequence)
    final_status(case)
    odd_gates(case)
    finish_case(case)
    return case


def run_stall():
    case = Case("stall", seed=404)
    start_case(case, 0, 32, 16, 0x41)
    case.text("frame_ready low for 10000 cycles while fires go on")
    case.fire(100, 0, 0)
    case.at(1000)
    case.ready(READY_LOW)
    case.fire(5100, 0, 0, expect="start")
    case.fire(10100, 0, 0, expect="stalled")
    case.at(11000)
    case.ready(READY_HIGH)
    sequence = case.fire(17100, 0, 0, expect="start")
    case.wait_sequence(sequence)
    finish_case(case)
    return case


def run_marker():
    case = Case("marker", seed=505)
    start_case(case, 16, 4, 16, 0x51)
    case.text("fill both halves")
    case.fire(100, 0, 0)
    sequence = case.fire(700, 1, 0)
    case.wait_sequence(sequence)

    case.text("marker lost on the first firing")
    for n in range(4):
        lost = n == 0
        sequence = case.fire(100 + 600 * n, 2, 3, outcome=BEFORE if lost else COMPLETE,
                             cause="timeout" if lost else None, nomark=(1,) if lost else ())
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)
    case.write(STATUS, DESKEW)

    case.text("marker lost on the last firing")
    case.mark()
    for n in range(4):
        lost = n == 3
        sequence = case.fire(100 + 600 * n, 3, 3, outcome=BEFORE if lost else COMPLETE,
                             cause="timeout" if lost else None, nomark=(3,) if lost else ())
    case.wait_sequence(sequence)
    finish_case(case)
    return case


def run_ready():
    case = Case("ready", seed=606)
    case.set_lanes("echo", bubbles=(32, 0, 64, 16))
    start_case(case, 40, 8, 24, 0x61)
    patterns = [("toggling every cycle", READY_TOGGLE, 0, 0), ("random, half the cycles", READY_RANDOM, 128, 5),
                ("random, a quarter of the cycles", READY_RANDOM, 64, 9)]
    for label, mode, chance, tx in patterns:
        case.text(f"frame_ready {label}, lane words with gaps")
        case.ready(mode, chance)
        case.fire(100, tx, 1)
        sequence = case.fire(1100, tx, 1)
        case.wait_sequence(sequence)
    case.ready(READY_HIGH)
    finish_case(case)
    return case


def run_contend():
    case = Case("contend", seed=707)
    case.set_lanes("noise")
    start_case(case, 0, 32, 0, 0x71)
    case.text("identical lanes, four streams at once")
    sequence = case.fire(100, 0, 0, identical=True)
    case.wait_sequence(sequence)

    case.text("full regions")
    case.settings(0, 8, 16, 0x72)
    case.mark()
    case.fire(100, 0, 0, identical=True)
    case.at(400)
    case.ready(READY_LOW)
    case.at(1800)
    case.ready(READY_HIGH)
    sequence = case.fire(2000, 0, 0, identical=True)
    case.wait_sequence(sequence)
    finish_case(case)
    return case


def run_resets():
    case = Case("resets", seed=808, junk=True)
    case.text("all resets together from an unknown state")
    case.junk(60)
    case.all_reset()
    case.write(GATE_START, 0x123)
    case.read(ID)
    case.read(CONTROL)
    start_case(case, 0, 8, 16, 0x81)

    case.text("core reset alone with frames in flight")
    sequence = case.fire(100, 0, 0)
    case.core_reset(1200, optional=(sequence,))

    # Fire within 16 cycles of the ignored strobe, which must not count for the fire guard
    case.after_reset(GATE_START, 0x123, 0x2C)
    case.write(CONTROL, 1)
    sequence = case.fire(None, 15, 0)
    case.read(CONTROL)
    case.read(TX_COUNT)
    case.read(STATUS)
    case.wait_sequence(sequence)
    start_case(case, 0, 8, 16, 0x82)

    # The core side sees a lane reset end through a synchronizer, so a fire
    # right after it meets an unfinished handshake and is abandoned.
    case.text("lane 0 reset inside a gate, fire right after")
    case.fire(100, 0, 2)
    case.fire(700, 0, 2, outcome=AFTER, cause="lane_reset")
    case.lane_reset(900, 0b0001)
    sequence = case.fire(None, 0, 2, outcome=BEFORE, cause="handshake")
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("lane 1 reset between firings, fire right after")
    case.write(STATUS, LANE_RESET)
    case.mark()
    case.fire(100, 4, 1)
    case.lane_reset(700, 0b0010)
    sequence = case.fire(None, 4, 1, outcome=BEFORE, cause="handshake")
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)
    case.write(STATUS, LANE_RESET)
    case.read(STATUS)

    case.text("lane 2 reset while armed, status read right after")
    case.mark()
    case.fire(100, 8, 1, outcome=BEFORE, cause="lane_reset")
    case.lane_reset(112, 0b0100)
    case.read(STATUS)
    sequence = case.fire(700, 8, 1)
    case.wait_sequence(sequence)

    case.text("lane 3 reset inside the last gate, access right after")
    case.fire(100, 12, 1)
    case.fire(700, 12, 1, outcome=AFTER, cause="lane_reset")
    case.lane_reset(950, 0b1000)
    case.read(DESKEW_TIMEOUT)
    sequence = case.fire(1010, 13, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("all resets together inside a gate")
    case.fire(100, 0, 1)
    case.fire(700, 0, 1, outcome=AFTER, cause="core_reset")
    case.all_reset(900)
    case.write(GATE_START, 0x40)
    case.read(STATUS)
    case.read(TX_COUNT)
    case.frame_count()
    start_case(case, 0, 8, 16, 0x83)
    sequence = case.fire(100, 2, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(TX_COUNT)
    case.frame_count()

    case.text("all resets released in one instant")
    case.mark()
    case.fire(100, 0, 0, outcome=AFTER, cause="core_reset")
    case.all_reset(400, together=True)
    case.after_reset(GATE_START, 0x77, 0x41)
    start_case(case, 0, 8, 16, 0x84)
    case.at(300)
    case.read(STATUS)
    sequence = case.fire(400, 1, 0)
    case.wait_sequence(sequence)
    final_status(case)
    stopped_clock_resets(case)
    fires_after_core_reset(case)
    finish_case(case)
    return case


def run_txchange():
    case = Case("txchange", seed=909)
    start_case(case, 0, 4, 16, 0x91)
    case.text("transmit closed early by a tx change")
    case.fire(100, 7, 3)
    case.fire(700, 7, 3)
    case.fire(1300, 8, 1)
    sequence = case.fire(1900, 8, 1)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.write(STATUS, EARLY_CLOSE)

    case.text("core reset inside a transmit, fires go on")
    case.mark()
    case.fire(100, 5, 7)
    case.fire(700, 5, 7)
    case.fire(1300, 5, 7, outcome=AFTER, cause="core_reset")
    case.core_reset(1450)
    case.after_reset(GATE_START, 0x0F, 0x10)
    case.write(CONTROL, 1)
    case.settings(0, 4, 16, 0x92)
    case.mark()
    for n in range(5):
        case.fire(100 + 600 * n, 5, 7)
    sequence = case.fire(3100, 6, 0)
    case.wait_sequence(sequence)
    finish_case(case)
    return case


def run_registers():
    case = Case("registers", seed=1010)
    case.text("reset values")
    for address in (ID, CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT,
                    STATUS, TX_COUNT, DROP_COUNT, ABANDON_COUNT):
        case.read(address)
    case.frame_count()

    case.text("unused addresses")
    for address in range(0x0C, 0x100):
        case.write(address, 0xFFFFFFFF)
        case.read(address, expect=0, mask=0xFFFFFFFF)

    case.text("read-only registers ignore writes")
    for address in (ID, TX_COUNT, DROP_COUNT, ABANDON_COUNT, FRAME_COUNT):
        case.emit(OP_WRITE, (address << 40) | 0x5A5A5A5A, 3)
    for address in (ID, TX_COUNT, DROP_COUNT, ABANDON_COUNT):
        case.read(address)
    case.frame_count()

    case.text("read and write")
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT):
            case.write(address, pattern)
        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT):
            case.read(address)
    case.overlap(LMS_STEP, 0x21, 0x42)
    case.read(LMS_STEP)
    case.write(DESKEW_TIMEOUT, 16)

    case.text("fires ignored while disabled")
    case.write(CONTROL, 0)
    case.mark()
    case.fire(100, 3, 0)
    case.wait(700)
    case.read(TX_COUNT)
    case.read(STATUS)

    case.text("staged settings wait for the tag")
    case.write(CONTROL, 1)
    case.settings(8, 2, 10, 0xA1)
    case.write(GATE_START, 300)
    case.write(GATE_BLOCKS, 40)
    case.write(LMS_STEP, 255)
    case.mark()
    sequence = case.fire(100, 14, 0)
    for address in (GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG):
        case.read(address)
    case.wait_sequence(sequence)

    case.text("tag commits, blocks 40 run as 32, close strobe ignored")
    case.write(SETTINGS_TAG, 0xA2)
    case.mark()
    sequence = case.fire(100, 15, 0)
    case.fire(105, 3, 0)
    case.read(STATUS)
    case.read(TX_COUNT)
    case.wait_sequence(sequence)

    case.text("status write one to clear")
    case.write(STATUS, 0)
    case.read(STATUS)
    case.write(STATUS, ~FIRE_CLOSE & 0xFFFFFFFF)
    case.read(STATUS)
    case.write(STATUS, FIRE_CLOSE)
    case.read(STATUS)

    case.text("blocks 0 runs as 32")
    case.settings(0, 0, 16, 0xA3)
    case.read(GATE_BLOCKS)
    case.mark()
    sequence = case.fire(100, 15, 0)
    case.wait_sequence(sequence)
    case.frame_count()
    finish_case(case)
    return case


def run_cutshort():
    case = Case("cutshort", seed=1111)
    start_case(case, 0, 8, 16, 0xC1)
    case.text("old sums in a half")
    sequence = case.fire(100, 0, 0)
    case.wait_sequence(sequence)

    case.text("firing cut short after release")
    case.fire(100, 1, 2)
    case.fire(800, 1, 2, outcome=AFTER, cause="fire")
    sequence = case.fire(1100, 1, 2)
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("last firing cut short")
    case.fire(100, 2, 1)
    case.fire(800, 2, 1, outcome=AFTER, cause="fire")
    case.fire(1100, 3, 1)
    sequence = case.fire(1800, 3, 1)
    case.wait_sequence(sequence)
    case.read(STATUS)

    case.text("firing cut short while armed")
    case.fire(100, 4, 2)
    case.fire(800, 4, 2, outcome=BEFORE, cause="fire")
    sequence = case.fire(820, 4, 2)
    case.wait_sequence(sequence)

    # Sums of 16 firings reach 32752 and -32768 without saturating
    case.text("sixteen firings at full scale")
    case.set_lanes("extreme")
    case.settings(8, 1, 16, 0xC2)
    case.mark()
    for n in range(16):
        sequence = case.fire(100 + 160 * n, 0, 15)
    case.wait_sequence(sequence)

    # Fill the other half the same way, so the next transmit finds full-scale sums in either half
    case.text("sixteen more firings at full scale")
    case.mark()
    for n in range(16):
        sequence = case.fire(100 + 160 * n, 0, 15)
    case.wait_sequence(sequence)

    # The first firing of the next transmit writes over those sums, so its adds must not count.
    # Transmit 0 keeps every channel, so every accumulator is seen.
    case.text("one firing over the full-scale sums")
    sequence = case.fire(100, 0, 0)
    case.wait_sequence(sequence)
    final_status(case)
    held_cut(case)
    finish_case(case)
    return case


def run_phases():
    case = Case("phases", seed=1212)
    start_case(case, 0, 4, 16, 0xD1)

    # Only group 2 is left released, so only its half closes with no firing summed
    case.text("lane 2 stops inside its gate, next fire cuts it")
    case.fire(100, 0, 0, cause="fire", stops={2: 40})
    sequence = case.fire(700, 1, 0)
    case.wait_sequence(sequence)
    case.read(STATUS)
    case.read(ABANDON_COUNT)
    case.write(STATUS, EMPTY | FIRE_OPEN)

    # Lane 2 runs ahead, so its buffer still holds words when its gate ends
    case.text("full gates back to back, lane 2 early")
    case.settings(0, 32, 16, 0xD2)
    case.mark()
    case.fire(100, 0, 0, skews=(8, 8, 0, 8))
    sequence = case.fire(2300, 0, 0, skews=(8, 8, 0, 8))
    case.wait_sequence(sequence)

    # Reset the core at several points of a long trace, then check a short transmit exactly
    for number, offset in enumerate((2650, 2713, 3190)):
        case.text(f"core reset {offset} cycles after the fire")
        case.settings(0, 32, 16, 0xD3)
        case.mark()
        sequence = case.fire(100, 8, 0)
        case.core_reset(offset, optional=(sequence,))
        case.wait(4)
        case.write(CONTROL, 1)
        case.settings(0, 4, 16, 0xD4 + number)
        case.mark()
        sequence = case.fire(100, 8, 0)
        case.wait_sequence(sequence)

    case.text("stalls at random phases")
    case.settings(0, 32, 16, 0xD8)
    case.mark()
    case.ready(READY_RANDOM, 24)
    sequence = case.fire(100, 0, 0)
    case.wait_sequence(sequence, 60000)
    case.ready(READY_HIGH)
    final_status(case)
    swept_core_resets(case)
    released_gap_sweep(case)
    finish_case(case)
    return case


RUNS = {
    "workload": run_workload,
    "skew": run_skew,
    "settings": run_settings,
    "stall": run_stall,
    "marker": run_marker,
    "ready": run_ready,
    "contend": run_contend,
    "resets": run_resets,
    "txchange": run_txchange,
    "registers": run_registers,
    "cutshort": run_cutshort,
    "phases": run_phases,
}


def main():
    parser = argparse.ArgumentParser(description="Write the block testbench vectors.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
        print(f"writing {name}")
        case = RUNS[name]()
        case.write_files()
    print("done")


if __name__ == "__main__":
    main()
