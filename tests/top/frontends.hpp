// =============================================================================
// frontends.hpp    Sixteen model front ends on their cables
// =============================================================================

#pragma once

#include "hubmodel/hubmodel.hpp"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <vector>

namespace tb {

// Times of the clk_link half-cycle edges, which are also the bit edges of
// every front end before its cable
class EdgeHistory {
public:
    void add(int64_t time) { edges_[count_++ % kSize] = time; }
    uint64_t count() const { return count_; }
    int64_t at(uint64_t index) const { return edges_[index % kSize]; }
    uint64_t oldest() const { return count_ > kSize ? count_ - kSize : 0; }

    // Index of the last edge at or before time, or -1 when there is none
    int64_t find(int64_t time) const;

private:
    static constexpr uint64_t kSize = 4096;
    std::array<int64_t, kSize> edges_{};
    uint64_t count_ = 0;
};

enum class Corruption { none, bad_character, crc };

struct CableConfig {
    std::array<double, 16> length_m{};   // one-way cable length
    double delay_ps_per_m = 5000.0;      // signal delay of the cable
    double drift_ps = 250.0;             // peak phase drift
    double drift_period_us = 200.0;      // period of the triangular drift
    double jitter_ps = 150.0;            // half width of the band around a transition
    std::array<double, 16> extra_ps{};   // lengthening to a chosen arrival phase
};

// Sent fragment, reported to the checker
struct SentFragment {
    unsigned link = 0;
    uint64_t event_id = 0;  // extended
    hubmodel::FragmentResult result;
};

class FrontEnds {
public:
    FrontEnds(const CableConfig& cables, uint64_t seed);

    // Command stream on fe_cmd, one call per half crossing, rising bit first
    void command_bit(bool bit, bool rising);

    // Crossing P of the front-end clock has ended: make its fragments
    void crossing_done(uint64_t physical);

    // Bit that the input cell of a link takes at an edge at time, given its
    // tap delay in ps
    bool sample(unsigned link, int64_t time, int64_t tap_delay, const EdgeHistory& edges, uint64_t random);

    // Send time of the bit that such an edge samples, before jitter
    int64_t sample_time(unsigned link, int64_t time, int64_t tap_delay) const;

    // Traffic
    void set_traffic(const hubmodel::TrafficConfig& config);
    void set_beam(bool on) { beam_ = on; }
    bool beam() const { return beam_; }
    void add_single(uint64_t count, unsigned hits_per_plane) { singles_[count] = hits_per_plane; }
    void add_burst(unsigned link, unsigned hits) { bursts_.push_back({link, hits}); }
    void corrupt_next(unsigned link, Corruption kind) { corruptions_[link].push_back(kind); }
    void add_isolated(uint16_t links, unsigned hits, bool discard);
    void add_block(unsigned link, unsigned hits);
    void add_behind(unsigned link, uint64_t crossings) { behind_.push_back({link, crossings}); }
    void hold(bool on) { held_ = on; }
    void set_calibration_delay(unsigned crossings) { calibration_delay_ = crossings; }

    // After a timing loss, the first comma each link sends once the link
    // reset has surely ended is reported through on_realign, with the latest
    // hub event ID in which the link can realign. The link reset ends after
    // PLL_T has held lock for the lock hold.
    void set_lock_hold(int64_t ps) { lock_hold_ps_ = ps; }
    void realign_after_lock() { lock_awaited_ = true; }
    void timing_locked(int64_t time);

    bool queues_idle() const;
    uint64_t count() const { return count_; }
    uint8_t epoch() const { return epoch_; }
    uint64_t crossings() const { return physical_; }
    uint64_t resets_seen() const { return resets_; }
    uint64_t calibrations_seen() const { return calibrations_; }
    uint64_t fragments_sent() const { return fragments_; }
    std::array<uint64_t, 16> corrupted{};

    std::function<void(const SentFragment&)> on_fragment;
    std::function<void(uint64_t event_id)> on_calibration;
    std::function<void(unsigned link, uint64_t event_id)> on_sent;
    std::function<void(uint64_t event_id, const hubmodel::Crossing&)> on_crossing;
    std::function<void(uint64_t event_id)> on_discard;  // event whose record the hub may discard
    std::function<void(unsigned link, uint64_t event_id)> on_realign;

    double phase_ps(unsigned link, int64_t time) const;
    const CableConfig& cables() const { return cables_; }

private:
    struct Link {
        hubmodel::FrontEndQueue queue;
        hubmodel::Encoder8b10b encoder;
        std::deque<uint16_t> symbols;
        uint64_t first_slot = 0;
        std::deque<uint64_t> in_flight;  // event IDs of queued fragments
        bool realign_watch = false;
    };

    bool bit(unsigned link, uint64_t index);
    void make_slot(unsigned link);
    void command(uint8_t type, uint8_t value);

    CableConfig cables_;
    std::array<Link, 16> links_;
    int64_t sample_time_ = 0;  // send time of the bit being sampled
    int64_t realign_time_ = 0;
    int64_t lock_hold_ps_ = 0;
    bool lock_awaited_ = false;
    std::array<double, 16> drift_offset_{};
    hubmodel::Rng rng_;
    std::unique_ptr<hubmodel::TrafficGenerator> generator_;
    bool beam_ = false;

    // command decoder and crossing count
    unsigned left_ = 0;
    uint8_t shift_ = 0;
    uint64_t count_ = 0;
    bool reset_pending_ = false;
    uint8_t epoch_ = 0;
    uint64_t physical_ = 0;
    uint64_t resets_ = 0;
    uint64_t calibrations_ = 0;
    uint64_t fragments_ = 0;
    unsigned calibration_delay_ = 32;
    uint64_t calibration_start_ = 0;
    std::map<uint64_t, bool> calibration_targets_;  // extended IDs
    std::map<uint64_t, unsigned> singles_;
    std::vector<std::pair<unsigned, unsigned>> bursts_;

    // constructed fragments for the next crossing, and beam held by throttle
    struct Pattern {
        unsigned link;
        unsigned hits;
        bool isolated;
    };
    std::vector<Pattern> patterns_;
    std::vector<std::pair<unsigned, uint64_t>> behind_;
    bool discard_next_ = false;
    bool held_ = false;
    std::array<std::deque<Corruption>, 16> corruptions_;
    uint64_t latency_ticks_ = 32;
};

}  // namespace tb
