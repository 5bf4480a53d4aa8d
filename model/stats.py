# Frame statistics of one camera

from dataclasses import dataclass

import numpy as np

ENTRIES = 256
DEFINED = 74
HISTOGRAM_FIRST = 1
HISTOGRAM_BINS = 64
SPD_ALONE = 65
LPD_ALONE = 66
SUM_FIRST = {"R": 67, "C": 69, "B": 71}
GRAY_ROWS = 73
WORD_MASK = 0xFFFFFFFF

# Merge selections (model.arith.merge) that take one exposure alone. The zero-weight rule
# selects the LPD plane value, so it counts with the SPD floor as LPD alone, and the
# LED-flicker selection asserts out_spd_alone.
SELECT_SPD = (1, 4)
SELECT_LPD = (2, 3)


@dataclass(frozen=True)
class Window:
    """Columns and rows START to END inclusive, as in STATS_WINDOW_X and STATS_WINDOW_Y."""
    x_start: int = 0
    x_end: int = 1919
    y_start: int = 0
    y_end: int = 1079

    @classmethod
    def from_registers(cls, registers):
        from .pipeline import field_value
        return cls(field_value(registers, "STATS_WINDOW_X", "START"), field_value(registers, "STATS_WINDOW_X", "END"),
                   field_value(registers, "STATS_WINDOW_Y", "START"), field_value(registers, "STATS_WINDOW_Y", "END"))

    def registers(self):
        """Return the STATS_WINDOW_X and STATS_WINDOW_Y register values."""
        return {"STATS_WINDOW_X": self.x_start | self.x_end << 16, "STATS_WINDOW_Y": self.y_start | self.y_end << 16}

    def masks(self, height, width):
        """Return the row and column masks of the window inside a frame."""
        rows = np.arange(height)
        columns = np.arange(width)
        return ((rows >= self.y_start) & (rows <= self.y_end),
                (columns >= self.x_start) & (columns <= self.x_end))


def statistics(luma, plane, select, gray, merge_gray, window, sequence):
    """Return the 256 statistics entries of one frame.

    luma: output Y of every pixel (H x W), plane: merged linear plane, select: merge selection,
    gray: gray flag of each output row, merge_gray: gray flag of each row at the merge output,
    sequence: frames completed since the pipeline reset.
    """
    luma = np.asarray(luma, dtype=np.int64)
    plane = np.asarray(plane, dtype=np.int64)
    select = np.asarray(select, dtype=np.int64)
    gray = np.asarray(gray, dtype=bool)
    merge_gray = np.asarray(merge_gray, dtype=bool)
    height, width = luma.shape
    entries = [0] * ENTRIES
    entries[0] = sequence & WORD_MASK

    # pick the window's pixels of rows sent with image data
    in_rows, in_columns = window.masks(height, width)
    shown = (in_rows & ~gray)[:, None] & in_columns[None, :]
    entries[GRAY_ROWS] = int(np.count_nonzero(in_rows & gray))

    # histogram of Y >> 2
    bins = np.bincount((luma[shown] >> 2).ravel(), minlength=HISTOGRAM_BINS)
    if len(bins) > HISTOGRAM_BINS:
        raise ValueError(f"luma above 255 in the statistics window ({luma[shown].max()})")
    for index, count in enumerate(bins):
        entries[HISTOGRAM_FIRST + index] = int(count)

    # Count the merge figures on the rows that were not gray at the merge. The rows next to a
    # missing row still carry image data there and are counted, although they are sent gray.
    counted = (in_rows & ~merge_gray)[:, None] & in_columns[None, :]

    # exposures taken alone
    entries[SPD_ALONE] = int(np.count_nonzero(counted & np.isin(select, SELECT_SPD)))
    entries[LPD_ALONE] = int(np.count_nonzero(counted & np.isin(select, SELECT_LPD)))

    # plane sums by CFA site: R at even row and column, B at odd row and column
    row_odd = (np.arange(height) & 1)[:, None].astype(bool)
    column_odd = (np.arange(width) & 1)[None, :].astype(bool)
    sites = {"R": ~row_odd & ~column_odd, "B": row_odd & column_odd}
    sites["C"] = ~(sites["R"] | sites["B"])
    for name, first in SUM_FIRST.items():
        total = int(plane[counted & sites[name]].sum())
        entries[first] = total & WORD_MASK
        entries[first + 1] = (total >> 32) & WORD_MASK
    return entries


def frame_statistics(result, window, sequence):
    """Return the statistics of a model.pipeline FrameResult."""
    return statistics(np.asarray(result.words) >> 8, result.plane, result.select, result.gray, result.missing,
                      window, sequence)
