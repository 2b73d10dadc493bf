#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#define THREADS_MAX 4
#define PAIRS (UINT64_C(1) << 32)
#define EXPECTED_APPLIED (UINT64_C(1) << 30)

struct slice {
  int planted;
  uint32_t first_i, end_i;
  uint64_t applied, differing, wrong;
  int found_differing, found_wrong;
  uint32_t bin_differing, bin_wrong;
  uint32_t power_differing, altered_differing;
  uint32_t power_wrong, reference_wrong;
};

static int64_t wrap(int64_t value, int width)
{
  uint64_t mask = (UINT64_C(1) << width) - 1;
  uint64_t bits = (uint64_t)value & mask;
  return (bits >> (width - 1)) ? (int64_t)(bits | ~mask) : (int64_t)bits;
}

static uint32_t power_from_terms(int64_t high_terms, int64_t cross_terms, int64_t low_terms)
{
  int64_t sum = wrap(high_terms * 65536 + cross_terms * 512 + low_terms, 34);
  uint32_t scaled = (uint32_t)(sum >> 15) & 0x1FFFF;
  return (scaled >> 16) ? 0xFFFF : (scaled & 0xFFFF);
}

static uint32_t reference_power(uint32_t bin)
{
  int64_t i = (int16_t)(bin >> 16);
  int64_t q = (int16_t)bin;
  int64_t shifted = (i * i + q * q) >> 15;
  return shifted > 0xFFFF ? 0xFFFF : (uint32_t)shifted;
}

static void *run_slice(void *argument)
{
  struct slice *slice = argument;

  for (uint32_t upper = slice->first_i; upper < slice->end_i; upper++) {
    for (uint32_t lower = 0; lower < 65536; lower++) {
      uint32_t bin = upper << 16 | lower;

      // byte fields
      int32_t i_high = (int8_t)(bin >> 24);
      int32_t i_low = (bin >> 16) & 0xFF;
      int32_t q_high = (int8_t)(bin >> 8);
      int32_t q_low = bin & 0xFF;

      // byte products
      int32_t q_low_square = q_low * q_low;
      int64_t high_terms = wrap(i_high * i_high + q_high * q_high, 17);
      int64_t cross_terms = wrap(i_high * i_low + q_high * q_low, 18);
      int64_t low_terms = wrap(i_low * i_low + q_low_square, 18);

      // altered low terms
      int applied;
      int64_t altered_low_terms;
      if (slice->planted) {
        applied = (q_low & 3) == 1;
        altered_low_terms = wrap(i_low * i_low + q_low_square - 4 * applied, 18);
      } else {
        applied = (q_low_square & 4) != 0;
        altered_low_terms = wrap(i_low * i_low + (q_low_square & ~4), 18);
      }

      uint32_t power = power_from_terms(high_terms, cross_terms, low_terms);
      uint32_t altered = power_from_terms(high_terms, cross_terms, altered_low_terms);
      uint32_t reference = reference_power(bin);

      slice->applied += applied;
      if (altered != power) {
        if (!slice->found_differing) {
          slice->found_differing = 1;
          slice->bin_differing = bin;
          slice->power_differing = power;
          slice->altered_differing = altered;
        }
        slice->differing++;
      }
      if (power != reference) {
        if (!slice->found_wrong) {
          slice->found_wrong = 1;
          slice->bin_wrong = bin;
          slice->power_wrong = power;
          slice->reference_wrong = reference;
        }
        slice->wrong++;
      }
    }
  }
  return NULL;
}

static int usage(const char *name)
{
  fprintf(stderr, "usage: %s [--plant] [--threads 1..%d]\n", name, THREADS_MAX);
  return 2;
}

int main(int argc, char **argv)
{
  int planted = 0;
  int threads = THREADS_MAX;

  for (int index = 1; index < argc; index++) {
    if (!strcmp(argv[index], "--plant")) {
      planted = 1;
    } else if (!strcmp(argv[index], "--threads") && index + 1 < argc) {
      char *end;
      long value = strtol(argv[++index], &end, 10);
      if (*end || value < 1 || value > THREADS_MAX)
        return usage(argv[0]);
      threads = (int)value;
    } else {
      return usage(argv[0]);
    }
  }

  struct timespec start, stop;
  clock_gettime(CLOCK_MONOTONIC, &start);

  // one slice of I values per thread
  struct slice slices[THREADS_MAX];
  pthread_t handles[THREADS_MAX];
  for (int thread = 0; thread < threads; thread++) {
    memset(&slices[thread], 0, sizeof slices[thread]);
    slices[thread].planted = planted;
    slices[thread].first_i = (uint32_t)(65536u * thread / threads);
    slices[thread].end_i = (uint32_t)(65536u * (thread + 1) / threads);
    if (pthread_create(&handles[thread], NULL, run_slice, &slices[thread])) {
      fprintf(stderr, "FAIL  could not start thread %d\n", thread);
      return 2;
    }
  }

  // totals
  uint64_t pairs = 0, applied = 0, differing = 0, wrong = 0;
  struct slice *first_differing = NULL, *first_wrong = NULL;
  for (int thread = 0; thread < threads; thread++) {
    if (pthread_join(handles[thread], NULL)) {
      fprintf(stderr, "FAIL  could not join thread %d\n", thread);
      return 2;
    }
    struct slice *slice = &slices[thread];
    pairs += (uint64_t)(slice->end_i - slice->first_i) * 65536;
    applied += slice->applied;
    differing += slice->differing;
    wrong += slice->wrong;
    if (slice->found_differing && !first_differing)
      first_differing = slice;
    if (slice->found_wrong && !first_wrong)
      first_wrong = slice;
  }

  clock_gettime(CLOCK_MONOTONIC, &stop);
  double elapsed = (double)(stop.tv_sec - start.tv_sec) + (double)(stop.tv_nsec - start.tv_nsec) / 1e9;

  const char *alteration = planted ? "planted" : "mutant";
  printf("alteration: %s, low terms lowered by 4 when %s\n", alteration,
         planted ? "q_low is 1 modulo 4" : "bit 2 of q_low * q_low is set");

  // results
  int passed = 0, failed = 0;
  int good;

  good = pairs == PAIRS;
  printf("%s  %-16s %llu pairs (I, Q) of %llu\n", good ? "PASS" : "FAIL", "pairs",
         (unsigned long long)pairs, (unsigned long long)PAIRS);
  good ? passed++ : failed++;

  good = wrong == 0;
  printf("%s  %-16s %llu pairs differ from min((I^2 + Q^2) >> 15, 0xFFFF)\n", good ? "PASS" : "FAIL",
         "rtl model", (unsigned long long)wrong);
  if (first_wrong)
    printf("      first at I %d, Q %d: model %04x, reference %04x\n", (int16_t)(first_wrong->bin_wrong >> 16),
           (int16_t)first_wrong->bin_wrong, first_wrong->power_wrong, first_wrong->reference_wrong);
  good ? passed++ : failed++;

  good = applied == EXPECTED_APPLIED;
  printf("%s  %-16s %llu pairs have the condition, expected %llu\n", good ? "PASS" : "FAIL",
         planted ? "planted applied" : "mutant applied", (unsigned long long)applied,
         (unsigned long long)EXPECTED_APPLIED);
  good ? passed++ : failed++;

  good = differing == 0;
  printf("%s  %-16s %llu pairs differ from the rtl model\n", good ? "PASS" : "FAIL",
         planted ? "planted power" : "mutant power", (unsigned long long)differing);
  if (first_differing)
    printf("      first at I %d, Q %d: rtl %04x, %s %04x\n", (int16_t)(first_differing->bin_differing >> 16),
           (int16_t)first_differing->bin_differing, first_differing->power_differing, alteration,
           first_differing->altered_differing);
  good ? passed++ : failed++;

  printf("elapsed %.1f s on %d threads\n", elapsed, threads);
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
