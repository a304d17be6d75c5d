import argparse

from fhc_model import cpri
from fhc_model import iq
from fhc_model import lane
from fhc_model import packer
from fhc_model import scenarios
from fhc_model import slot


def show_iq(arguments):
    for g, a in ((0, 0), (1, 0), (0, 1), (63, 2047), (5, iq.absolute_index(3, 7, 100)), (63, iq.SAMPLE_WRAP - 1)):
        i_value, q_value = iq.iq_raw(g, a)
        print(f"g={g:2d} a={a:10d} I=0x{i_value:04x} Q=0x{q_value:04x} word=0x{iq.sample_word(g, a):08x}")


def show_lane(arguments):
    stream = cpri.LaneStream(arguments.lane, start_bfn=arguments.bfn, start_hfn=arguments.hfn,
                             start_x=arguments.x, bit_offset=arguments.offset)
    receiver = lane.LaneReceiver(arguments.lane).run(stream.rx_words(arguments.cycles))
    for event in receiver.events:
        print(f"cycle {event.cycle:7d} {event.name} {event.detail}")
    print(f"entries {len(receiver.entries)} violations {receiver.violations_total}")
    if receiver.entries:
        entry = receiver.entries[0]
        print(f"first entry axc {entry.axc} hfn {entry.hfn} bfn {entry.bfn} pos {entry.pos} "
              f"ent_pos 0x{entry.ent_pos:05x} data 0x{entry.data:030x}")


def show_offset(arguments):
    timelines, origin, end = scenarios.aligned_lanes(hyperframes=arguments.hyperframes)
    result = scenarios.run(timelines, origin, end)
    sweeps = result.sweeps()
    aligned = 0
    for key, bursts in sorted(sweeps.items()):
        starts = {tuple(burst.samples) for burst in bursts}
        if len(bursts) == 64 and len(starts) == 1:
            aligned += 1
    first = min(sweeps)
    print(f"lane offsets (lane cycles) {[timeline.offset for timeline in timelines]}")
    print(f"first sweep symbol {first[0]} tags {slot.slot_tags(first[0])} body sample {slot.body_start(first[0])}")
    print(f"sweeps {len(sweeps)} aligned on all 64 AxC {aligned} stale entries {result.stale}")
    print(f"ambiguous decisions {len(result.ambiguous())}")


def show_message(arguments):
    for prbs in range(1, 9):
        size = packer.HEADER_BYTES + packer.PRB_BYTES * prbs
        print(f"numPrb {prbs:3d} bytes {size:5d} beats {-(-size // 16):3d} mac_empty {(-size) % 16}")


def main():
    parser = argparse.ArgumentParser(prog="fhc_model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("iq").set_defaults(action=show_iq)
    lane_parser = commands.add_parser("lane")
    lane_parser.add_argument("--lane", type=int, default=0)
    lane_parser.add_argument("--bfn", type=int, default=0)
    lane_parser.add_argument("--hfn", type=int, default=0)
    lane_parser.add_argument("--x", type=int, default=250)
    lane_parser.add_argument("--offset", type=int, default=0)
    lane_parser.add_argument("--cycles", type=int, default=3 * cpri.CYCLES_PER_HYPERFRAME)
    lane_parser.set_defaults(action=show_lane)
    offset_parser = commands.add_parser("offset")
    offset_parser.add_argument("--hyperframes", type=int, default=3)
    offset_parser.set_defaults(action=show_offset)
    commands.add_parser("message").set_defaults(action=show_message)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
