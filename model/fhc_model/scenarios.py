from fhc_model import top

FOUR_US_CYCLES = 983
SPREAD_OFFSETS = [0, 983, 140, 843, 281, 702, 421, 562]


def aligned_lanes(offsets=SPREAD_OFFSETS, origin=0, hyperframes=3):
    """All eight lanes streaming from the same basic frame, each delayed by its offset in lane cycles."""
    first = top.first_written_frame(origin)
    timelines = [top.LaneTimeline(lane, offsets[lane], [top.UpInterval(first)]) for lane in range(len(offsets))]
    end = top.CYCLES_PER_BASIC_FRAME * (first - origin + 256 * hyperframes)
    return timelines, origin, end


def run(timelines, origin, end):
    return top.schedule(timelines, origin, end)
