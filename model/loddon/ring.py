"""Register ring: frame layout, register map and the status rules of a serving node."""

from dataclasses import dataclass

FRAME_BYTES = 7

ACK = 0x01
NOT_READY = 0x02
ERROR = 0x03

READ = "R"
WRITE = "W"
READ_WRITE = "RW"
SNAPSHOT = "R snapshot"


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int = 0
    mask: int = 0xFFFFFFFF


def register_map(butterflies=2):
    """Every register of the block, in address order."""
    return [
        Register("ID", 0x00, READ, 0x4C544200 + butterflies),
        Register("APPLY", 0x02, WRITE, 0, 0xF),
        Register("SNAPSHOT", 0x03, WRITE),
        Register("MODE", 0x04, READ_WRITE, 0, 0x1),
        Register("GAINS_WIDE", 0x05, READ_WRITE, (22 << 16) | (13 << 8) | 2, 0x3F3F3F),
        Register("GAINS_CRUISE", 0x06, READ_WRITE, (22 << 16) | (14 << 8) | 3, 0x3F3F3F),
        Register("CENTER_FREQ_LO", 0x08, READ_WRITE),
        Register("CENTER_FREQ_HI", 0x09, READ_WRITE, 0, 0xFFFF),
        Register("RATE_BASE_LO", 0x0A, READ_WRITE),
        Register("RATE_BASE_HI", 0x0B, READ_WRITE, 0, 0xFFFF),
        Register("RATE_STEP_LO", 0x0C, READ_WRITE),
        Register("RATE_STEP_HI", 0x0D, READ_WRITE, 0, 0xFFFF),
        Register("HYPOTHESES", 0x0E, READ_WRITE, 8 * butterflies, 0x1F),
        Register("THRESHOLD", 0x0F, READ_WRITE, 0x400, 0x1FFFF),
        Register("TURN_RATIO", 0x10, READ_WRITE, 0x34206F34),
        Register("RAMP_RATE_LO", 0x11, READ_WRITE),
        Register("RAMP_RATE_HI", 0x12, READ_WRITE, 0, 0xFFFF),
        Register("LOAD_FREQ_LO", 0x14, READ_WRITE),
        Register("LOAD_FREQ_HI", 0x15, READ_WRITE, 0, 0xFFFF),
        Register("LOAD_RATE_LO", 0x16, READ_WRITE),
        Register("LOAD_RATE_HI", 0x17, READ_WRITE, 0, 0xFFFF),
        Register("LOAD_PHASE_LO", 0x18, READ_WRITE),
        Register("LOAD_PHASE_HI", 0x19, READ_WRITE, 0, 0xFFFF),
        Register("STATUS", 0x20, SNAPSHOT, 0, 0x3FF),
        Register("FREQ_LO", 0x21, SNAPSHOT),
        Register("FREQ_HI", 0x22, SNAPSHOT, 0, 0xFFFF),
        Register("RATE_LO", 0x23, SNAPSHOT),
        Register("RATE_HI", 0x24, SNAPSHOT, 0, 0xFFFF),
        Register("PHASE_LO", 0x25, SNAPSHOT),
        Register("PHASE_HI", 0x26, SNAPSHOT, 0, 0xFFFF),
        Register("PHASE_ERROR", 0x27, SNAPSHOT),
        Register("PEAK", 0x28, SNAPSHOT, 0, 0xF03FF),
        Register("PEAK_MAG", 0x29, SNAPSHOT, 0, 0x1FFFF),
        Register("FFT_CYCLES", 0x2A, SNAPSHOT, 0, 0xFFFF),
        Register("SWEEP_CYCLES", 0x2B, SNAPSHOT, 0, 0x1FFFF),
        Register("TRANSPORT", 0x2C, SNAPSHOT, 0, 0xFF),
        Register("DROPS", 0x2D, SNAPSHOT),
        Register("LOOP_SAMPLES", 0x2E, SNAPSHOT),
    ]


def encode_frame(hop, write, address, data=0, status=0):
    """The seven bytes of a frame, data most significant byte first."""
    return [
        hop & 0xFF,
        (0x80 if write else 0) | (address & 0x7F),
        status & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
    ]


def decode_frame(frame):
    """Fields of a seven-byte frame."""
    if len(frame) != FRAME_BYTES:
        raise ValueError(f"a frame has {FRAME_BYTES} bytes, not {len(frame)}")
    return {
        "hop": frame[0],
        "write": bool(frame[1] & 0x80),
        "address": frame[1] & 0x7F,
        "status": frame[2],
        "data": (frame[3] << 24) | (frame[4] << 16) | (frame[5] << 8) | frame[6],
    }


class RingNode:
    """Frame-level model of one node. Snapshot words and pending state are set by the caller."""

    def __init__(self, butterflies=2):
        self.registers = {register.address: register for register in register_map(butterflies)}
        self.staging = {}
        self.snapshot = {}
        self.crossing_ready = True
        self.pending = False
        self.commands = []
        self.reset()

    def reset(self):
        self.staging = {
            register.address: register.reset
            for register in self.registers.values()
            if register.access == READ_WRITE
        }

    def status(self, write, address):
        if not self.crossing_ready or self.pending:
            return NOT_READY
        register = self.registers.get(address)
        if register is None:
            return ERROR
        if write and register.access in (READ, SNAPSHOT):
            return ERROR
        return ACK

    def read(self, address):
        register = self.registers[address]
        if register.access == READ:
            return register.reset
        if register.access == SNAPSHOT:
            return self.snapshot.get(address, 0) & register.mask
        if register.access == WRITE:
            return 0
        return self.staging[address]

    def serve(self, frame):
        """The frame as it leaves the node. Commands go to self.commands as (name, data)."""
        fields = decode_frame(frame)
        out = list(frame)
        out[0] = (fields["hop"] - 1) & 0xFF
        if fields["hop"] != 0:
            return out
        status = self.status(fields["write"], fields["address"])
        out[2] = status
        if status != ACK:
            return out
        register = self.registers[fields["address"]]
        if not fields["write"]:
            return encode_frame(out[0], False, fields["address"], self.read(fields["address"]), status)
        data = fields["data"] & register.mask
        if register.access == READ_WRITE:
            self.staging[register.address] = data
        elif register.name == "APPLY" and data:
            self.commands.append(("APPLY", data))
            self.pending = True
        elif register.name == "SNAPSHOT":
            self.commands.append(("SNAPSHOT", 0))
            self.pending = True
        return out
