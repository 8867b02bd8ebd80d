from .fixed import bitrev11, parity, sat, sat16, satu16
from .fft import (bank_of, bank_schedule, bin_location, butterfly, butterfly_order, check_bank_schedule, fft_bins,
                  fft_pass, fft_passes, fft_points, twiddle, twiddle_full, twiddle_table, twiddle_words, word_of)
from .frontend import ATAN, FILTER, cordic_angle, filter_step, filtered_deviation, phase_step, step_angle
from .postproc import (SYNC, Config, branch_soft, combine, data_error, data_order, initialize_state, interpolate,
                       new_state, output_order, output_words, pack_state_word, point_of, postproc_branch, process_step,
                       processing_order, reciprocal, reference_error, reference_raw, rotate_estimates,
                       smooth_estimate, softbit_buffer, spill_target, track, transform_words, unpack_state_word,
                       weight)
from .receiver import Receiver, Symbol
